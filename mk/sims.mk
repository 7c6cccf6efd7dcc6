# ============================================================================
# sims.mk : scan shift and four-state simulations
# ============================================================================

SIMS_DIR   ?= build/sims
SIMS_CASES ?= $(SIMS_DIR)/cases

# Netlists under test.  Left empty, each is written from the level's placed
# database; set them to the routed netlists once those exist, for example
#   make scan-shift-top SCAN_TOP_NETLIST=build/grid_fuser/final.v \
#                       SCAN_TILE_NETLIST=build/grid_tile/final.v
SCAN_TILE_NETLIST ?=
SCAN_TOP_NETLIST  ?=

scan_tile_netlist = $(or $(SCAN_TILE_NETLIST),$(SIMS_DIR)/grid_tile_place.v)
scan_top_netlist  = $(or $(SCAN_TOP_NETLIST),$(SIMS_DIR)/grid_fuser_place.v)

# $(call placed_netlist,ODB,NETLIST)
define placed_netlist
	ODB=$(1) NETLIST=$(2) $(OPENROAD) -threads 1 scripts/scan_write_netlist.tcl > $(2:.v=.log) 2>&1
endef

.PHONY: scan-shift-tile scan-shift-top four-state
.PHONY: check-cases-scan-shift check-cases-four-state

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
scan-shift-tile: $(if $(SCAN_TILE_NETLIST),,place-tile)
	@mkdir -p $(SIMS_DIR)
	$(if $(SCAN_TILE_NETLIST),,$(call placed_netlist,$(TILE)/5_place.odb,$(scan_tile_netlist)))
	scripts/scan_shift grid_tile $(scan_tile_netlist) -work $(SIMS_DIR)/scan_grid_tile \
	  | tee $(SIMS_DIR)/scan_shift_tile.log

scan-shift-top: $(if $(SCAN_TOP_NETLIST),,place-top) $(if $(SCAN_TILE_NETLIST),,place-tile)
	@mkdir -p $(SIMS_DIR)
	$(if $(SCAN_TILE_NETLIST),,$(call placed_netlist,$(TILE)/5_place.odb,$(scan_tile_netlist)))
	$(if $(SCAN_TOP_NETLIST),,$(call placed_netlist,$(TOP)/5_place.odb,$(scan_top_netlist)))
	scripts/scan_shift grid_fuser $(scan_top_netlist) $(scan_tile_netlist) -work $(SIMS_DIR)/scan_grid_fuser \
	  | tee $(SIMS_DIR)/scan_shift_top.log

# ----------------------------------------------------------------------------
# Four-state
# ----------------------------------------------------------------------------
four-state:
	@mkdir -p $(SIMS_DIR)
	scripts/four_state -work $(SIMS_DIR)/four_state | tee $(SIMS_DIR)/four_state.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case is planted in a copy at run time, and the check must fail on it
# naming the chain or the output.  The gated chain keeps its structure, so
# only the simulation can find it.
check-cases-scan-shift: $(if $(SCAN_TILE_NETLIST),,place-tile)
	@mkdir -p $(SIMS_CASES)/scan_shift
	$(if $(SCAN_TILE_NETLIST),,$(call placed_netlist,$(TILE)/5_place.odb,$(scan_tile_netlist)))
	tests/cases/scan_shift/plant_fault.py cut 1 $(scan_tile_netlist) $(SIMS_CASES)/scan_shift/cut.v
	! scripts/scan_shift grid_tile $(SIMS_CASES)/scan_shift/cut.v -work $(SIMS_CASES)/scan_shift/cut \
	  > $(SIMS_CASES)/scan_shift_cut.log
	grep -q "^FAIL  1 .*/SCD tied to 1'b0" $(SIMS_CASES)/scan_shift_cut.log
	grep -q "^FAIL  1 .*no length reproduces the bits sent" $(SIMS_CASES)/scan_shift_cut.log
	tests/cases/scan_shift/plant_fault.py swap 0 $(scan_tile_netlist) $(SIMS_CASES)/scan_shift/swap.v
	! scripts/scan_shift grid_tile $(SIMS_CASES)/scan_shift/swap.v -work $(SIMS_CASES)/scan_shift/swap \
	  > $(SIMS_CASES)/scan_shift_swap.log
	grep -q "^FAIL  0 .*/SCD driven by " $(SIMS_CASES)/scan_shift_swap.log
	grep -q "^FAIL  0 .*no length reproduces the bits sent" $(SIMS_CASES)/scan_shift_swap.log
	tests/cases/scan_shift/plant_fault.py gate 1 $(scan_tile_netlist) $(SIMS_CASES)/scan_shift/gate.v
	! scripts/scan_shift grid_tile $(SIMS_CASES)/scan_shift/gate.v -work $(SIMS_CASES)/scan_shift/gate \
	  > $(SIMS_CASES)/scan_shift_gate.log
	grep -q "^FAIL  1 .*bits differ from the netlist's length" $(SIMS_CASES)/scan_shift_gate.log
	@echo "check-cases-scan-shift: the cut chain 1, the swapped chain 0 and the gated chain 1 were found"

check-cases-four-state:
	rm -rf $(SIMS_CASES)/four_state
	@mkdir -p $(SIMS_CASES)/four_state
	cp -r rtl $(SIMS_CASES)/four_state/rtl
	patch -s -p1 -d $(SIMS_CASES)/four_state < tests/cases/four_state/rsp_valid_no_reset.patch
	! scripts/four_state -rtl $(SIMS_CASES)/four_state/rtl -work $(SIMS_CASES)/four_state/work \
	  > $(SIMS_CASES)/four_state.log
	grep -q "^FAIL  query_rsp_valid  *X or Z" $(SIMS_CASES)/four_state.log
	@echo "check-cases-four-state: the unreset query_rsp_valid was found"
