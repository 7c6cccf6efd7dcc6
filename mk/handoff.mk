# ============================================================================
# handoff.mk : views of the block for its integrator
# ============================================================================

HANDOFF         ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)

# The hand-off reads the databases of record and never rebuilds them, so its
# targets name files, not the flow's stages.
HANDOFF_TILE_ENV := $(TILE_ENV) VIEW_DIR=$(HANDOFF) VIEW_THREADS=$(HANDOFF_THREADS)
HANDOFF_TOP_ENV  := $(TOP_ENV) VIEW_DIR=$(HANDOFF) VIEW_THREADS=$(HANDOFF_THREADS)

# Sign-off's extraction of each level, by the view's corner name
HANDOFF_SPEF_slow := slow_1p08V_125C
HANDOFF_SPEF_typ  := typ_1p20V_25C
HANDOFF_SPEF_fast := fast_1p32V_m40C

# The integrator times the func mode, so the views are written from it.
HANDOFF_TOP_SDC := constraints/grid_fuser_func.sdc

.PHONY: handoff handoff-abstracts handoff-timing handoff-files handoff-sdc antenna-tile-inputs

handoff: handoff-abstracts handoff-timing handoff-files handoff-sdc
	@echo "handoff: views written to $(HANDOFF)"

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------
# The top's abstract sums the tile pins' areas from the tile's new abstract.
handoff-abstracts:
	$(call stage,$(HANDOFF)/grid_tile.lef,flow/views.tcl $(TILE_COMMON) $(TILE)/final.odb, \
	  env $(HANDOFF_TILE_ENV) VIEW=lef $(OPENROAD) flow/views.tcl 2>&1 | tee $(HANDOFF)/logs/grid_tile_lef.log)
	$(call stage,$(HANDOFF)/grid_fuser.lef,flow/views.tcl $(TOP_COMMON) $(TOP)/final.odb $(HANDOFF)/grid_tile.lef, \
	  env $(HANDOFF_TOP_ENV) BLOCK_LEFS=$(HANDOFF)/grid_tile.lef VIEW=lef $(OPENROAD) flow/views.tcl \
	    2>&1 | tee $(HANDOFF)/logs/grid_fuser_lef.log)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# One session a corner, on sign-off's extraction of the top and the tile's
# timing views of record
define handoff_liberty
	$(call stage,$(HANDOFF)/grid_fuser_$(1).lib,flow/views.tcl $(TOP_COMMON) $(HANDOFF_TOP_SDC) $(TOP)/final.odb \
	    $(HANDOFF_SIGNOFF)/grid_fuser/parasitics/$(HANDOFF_SPEF_$(1)).spef, \
	  env $(HANDOFF_TOP_ENV) SDC_FILE=$(HANDOFF_TOP_SDC) VIEW=$(1) \
	    VIEW_SPEF_DIR=$(HANDOFF_SIGNOFF)/grid_fuser/parasitics $(OPENROAD) flow/views.tcl \
	    2>&1 | tee $(HANDOFF)/logs/grid_fuser_$(1)_lib.log)

endef

handoff-timing:
	$(call handoff_liberty,slow)
	$(call handoff_liberty,typ)
	$(call handoff_liberty,fast)

# ----------------------------------------------------------------------------
# Layout, netlists and parasitics
# ----------------------------------------------------------------------------
# Copies, not links, so that no later write through them reaches the record
define handoff_copy
	$(call stage,$(HANDOFF)/$(2),$(1),cp $(1) $(HANDOFF)/$(2))

endef

handoff-files:
	$(call handoff_copy,$(TOP)/final.gds,grid_fuser.gds)
	$(call handoff_copy,$(TOP)/final.v,grid_fuser.v)
	$(call handoff_copy,$(TILE)/final.v,grid_tile.v)
	$(foreach level,grid_fuser grid_tile,$(foreach corner,slow fast, \
	  $(call handoff_copy,$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(HANDOFF_SPEF_$(corner)).spef,$(level)_$(corner).spef)))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The project's SDC sources sign-off's helper for the port budgets, which
# only OpenSTA can run.  Each mode and corner is written out plain, with the
# register that the helper chose as each budget's reference pin.
define handoff_sdc
	$(call stage,$(HANDOFF)/sdc/$(1)_shift_fast.sdc,flow/plain_sdc.tcl flow/common.tcl flow/settings/$(1).tcl \
	    constraints/$(1).sdc constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(KIT_VIEWS) $(3) \
	    $(foreach corner,slow typ fast,$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(HANDOFF_SPEF_$(corner)).spef), \
	  for mode in func shift; do for corner in slow typ fast; do \
	    env $(2) SDC_FILE=constraints/$(1)_$$mode.sdc CORNER=$$corner \
	      SPEF_DIR=$(HANDOFF_SIGNOFF)/$(1)/parasitics PLAIN_SDC=$(HANDOFF)/sdc/$(1)_$${mode}_$$corner.sdc \
	      VIEW_THREADS=$(HANDOFF_THREADS) $(OPENROAD) flow/plain_sdc.tcl \
	      > $(HANDOFF)/sdc/logs/$(1)_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; done)

endef

handoff-sdc:
	$(call handoff_sdc,grid_tile,$(TILE_ENV),$(TILE)/final.odb)
	$(call handoff_sdc,grid_fuser,$(TOP_ENV),$(TOP)/final.odb $(TILE_VIEWS))

# ----------------------------------------------------------------------------
# Antenna ratios at the tile inputs
# ----------------------------------------------------------------------------
# The top's routes into the tiles, checked against the tile's abstract with
# and without the diodes beside the tile inputs
antenna-tile-inputs: handoff-abstracts
	@mkdir -p $(HANDOFF)/antenna
	TOP_DEF=$(TOP)/final.def TILE_LEF=$(HANDOFF)/grid_tile.lef KIT_DIR=$(KIT) \
	  OUT_DIR=$(HANDOFF)/antenna THREADS=$(HANDOFF_THREADS) \
	  $(OPENROAD) scripts/tile_input_antennas.tcl > $(HANDOFF)/antenna/tile_inputs.log 2>&1
	TOP_DEF=$(TOP)/final.def TILE_LEF=$(TILE)/grid_tile.lef KIT_DIR=$(KIT) \
	  OUT_DIR=$(HANDOFF)/antenna/record THREADS=$(HANDOFF_THREADS) \
	  $(OPENROAD) scripts/tile_input_antennas.tcl > $(HANDOFF)/antenna/tile_inputs_record.log 2>&1
	grep -q '^without diodes' $(HANDOFF)/antenna/tile_inputs.log
	grep -q '^without diodes' $(HANDOFF)/antenna/tile_inputs_record.log
	@echo "tile abstract with antenna areas:" && grep -E '^(tile_input_antennas|with)' $(HANDOFF)/antenna/tile_inputs.log
	@echo "tile abstract of record:" && grep -E '^(tile_input_antennas|with)' $(HANDOFF)/antenna/tile_inputs_record.log

# ----------------------------------------------------------------------------
# Own check and its bad inputs
# ----------------------------------------------------------------------------
HANDOFF_CASES := $(HANDOFF)/cases
HANDOFF_CHECK  = $(OWN_PYTHON) scripts/check_handoff.py

handoff_top_views  = --cell grid_fuser --lef $(HANDOFF)/grid_fuser.lef --gds $(HANDOFF)/grid_fuser.gds \
                     --netlist $(HANDOFF)/grid_fuser.v
handoff_tile_views = --cell grid_tile --lef $(HANDOFF)/grid_tile.lef --gds $(TILE)/grid_tile.gds \
                     --netlist $(HANDOFF)/grid_tile.v

.PHONY: check-handoff check-cases-handoff

check-handoff: handoff
	$(HANDOFF_CHECK) $(handoff_top_views) $(foreach corner,slow typ fast,--lib $(HANDOFF)/grid_fuser_$(corner).lib)
	$(HANDOFF_CHECK) $(handoff_tile_views) $(foreach corner,slow typ fast,--lib $(TILE)/grid_tile_$(corner).lib)

# Each copy has one pin wrong, and the check must name it.
check-cases-handoff: handoff
	@mkdir -p $(HANDOFF_CASES)
	$(OWN_PYTHON) tests/cases/check_handoff/plant_fault.py rename 'query_rsp_data[3]' \
	  $(HANDOFF)/grid_fuser.lef $(HANDOFF_CASES)/renamed.lef
	! $(HANDOFF_CHECK) $(subst $(HANDOFF)/grid_fuser.lef,$(HANDOFF_CASES)/renamed.lef,$(handoff_top_views)) \
	  --lib $(HANDOFF)/grid_fuser_slow.lib > $(HANDOFF_CASES)/renamed.log
	grep -q '^FAIL  pins .*query_rsp_data\[3\]_renamed: no label in the GDS' $(HANDOFF_CASES)/renamed.log
	grep -q '^FAIL  labels .*naming no pin of the abstract: query_rsp_data\[3\]$$' $(HANDOFF_CASES)/renamed.log
	$(OWN_PYTHON) tests/cases/check_handoff/plant_fault.py move 'query_req_addr[7]' \
	  $(HANDOFF)/grid_fuser.lef $(HANDOFF_CASES)/moved.lef
	! $(HANDOFF_CHECK) $(subst $(HANDOFF)/grid_fuser.lef,$(HANDOFF_CASES)/moved.lef,$(handoff_top_views)) \
	  --lib $(HANDOFF)/grid_fuser_slow.lib > $(HANDOFF_CASES)/moved.log
	grep -q '^FAIL  pins .*query_req_addr\[7\]: label at .* outside the abstract' $(HANDOFF_CASES)/moved.log
	$(OWN_PYTHON) tests/cases/check_handoff/plant_fault.py direction 'ahb_hsel' \
	  $(HANDOFF)/grid_fuser_slow.lib $(HANDOFF_CASES)/turned.lib
	! $(HANDOFF_CHECK) $(handoff_top_views) --lib $(HANDOFF_CASES)/turned.lib > $(HANDOFF_CASES)/turned.log
	grep -q '^FAIL  ports .*ahb_hsel: output in the Liberty, input in the netlist' $(HANDOFF_CASES)/turned.log
	@echo "check-cases-handoff: the renamed and moved abstract pins and the turned Liberty pin were found"

# ----------------------------------------------------------------------------
# Port arcs against flat timing
# ----------------------------------------------------------------------------
# The slow view's setup and clock-to-output arcs beside the same ports timed
# flat, through both levels' netlists and sign-off's extraction
ARCS_INPUTS  ?= query_req_valid query_req_addr[0] query_req_addr[15] query_rsp_ready \
                ahb_hsel ahb_htrans[1] ahb_haddr[2] ahb_hwrite ahb_hwdata[0] radar_tdata[0] ego_data[0]
ARCS_OUTPUTS ?= query_rsp_data[0] query_rsp_data[31] query_rsp_valid query_req_ready \
                ahb_hrdata[0] ahb_hrdata[31] ahb_hreadyout ahb_hresp radar_tready

.PHONY: compare-port-arcs

compare-port-arcs: handoff
	@mkdir -p $(HANDOFF)/arcs
	ARCS_MODE=func ARCS_CORNER=slow ARCS_CELL_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib \
	  ARCS_MACRO_DIR=$(KIT)/lib ARCS_TOP_NETLIST=$(FLAT_TOP_NETLIST) ARCS_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  ARCS_TOP_SPEF=$(FLAT_TOP_SPEF)/$(HANDOFF_SPEF_slow).spef ARCS_TILE_SPEF=$(FLAT_TILE_SPEF)/$(HANDOFF_SPEF_slow).spef \
	  ARCS_SDC=$(HANDOFF_TOP_SDC) ARCS_OUTPUT=$(HANDOFF)/arcs/flat_slow.tsv \
	  ARCS_INPUTS="$(ARCS_INPUTS)" ARCS_OUTPUTS="$(ARCS_OUTPUTS)" \
	  sta -no_init -no_splash -threads 1 -exit scripts/port_arcs.tcl > $(HANDOFF)/arcs/flat_slow.log 2>&1
	grep -q '^port_arcs: ' $(HANDOFF)/arcs/flat_slow.log
	$(OWN_PYTHON) scripts/compare_port_arcs.py --lib $(HANDOFF)/grid_fuser_slow.lib \
	  --flat $(HANDOFF)/arcs/flat_slow.tsv | tee $(HANDOFF)/arcs/slow.txt
