# ============================================================================
# targets.mk : own target checks and their bad-input cases
# ============================================================================

OWN_DIR     ?= build/own_checks
OWN_CASES   ?= build/own_checks/cases
OWN_PYTHON  ?= $(or $(PYTHON_EXE),python3)
OWN_ROAD    := openroad -no_init -no_splash -threads 1 -exit

# Inputs of the own checks, the final files unless named otherwise
CHANNELS_DB        ?= $(TOP)/final.odb
UTILIZATION_STAGES ?= 2_floorplan 5_place final
TM2_GDS            ?= $(TOP)/final.gds
TM2_CELL           ?= grid_fuser

# Gate netlists of the latency check, to be named again for a later run of
# record
LATENCY_TILE_NETLIST ?= $(TILE)/final.v
LATENCY_TOP_NETLIST  ?= $(TOP)/final.v

# Sources of the cases, the latest databases that exist today
CASE_TOP_DB   ?= $(TOP)/5_place.odb
CASE_TILE_DIR ?= $(TILE)
CASE_TILE_NETLIST ?= $(LATENCY_TILE_NETLIST)

.PHONY: own-checks own-check-cases
.PHONY: check-latency check-latency-netlist check-channels check-utilization-tile check-utilization-top
.PHONY: check-tm2-spacing
.PHONY: check-cases-latency check-cases-latency-netlist check-cases-channels check-cases-utilization
.PHONY: check-cases-tm2-spacing

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
own-checks: check-latency check-latency-netlist check-channels check-utilization-tile check-utilization-top \
  check-tm2-spacing
	@echo "own-checks: every target met"

check-latency:
	scripts/check_latency -out $(OWN_DIR)/latency

check-latency-netlist:
	scripts/check_latency -tile-netlist $(LATENCY_TILE_NETLIST) -top-netlist $(LATENCY_TOP_NETLIST) \
	  -out $(OWN_DIR)/latency_netlist

check-channels:
	scripts/check_channels $(CHANNELS_DB)

check-utilization-tile:
	scripts/check_utilization grid_tile $(TILE) $(UTILIZATION_STAGES)

check-utilization-top:
	scripts/check_utilization grid_fuser $(TOP) $(UTILIZATION_STAGES)

check-tm2-spacing:
	scripts/check_tm2_spacing -cell $(TM2_CELL) $(TM2_GDS)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on its case, and for the reason that the case plants.
own-check-cases: check-cases-latency check-cases-latency-netlist check-cases-channels check-cases-utilization \
  check-cases-tm2-spacing
	@echo "own-check-cases: every planted fault was found"

# The patch goes into a copy, never into rtl/ itself
check-cases-latency:
	@mkdir -p $(OWN_CASES)
	rm -rf $(OWN_CASES)/latency_rtl
	cp -r rtl $(OWN_CASES)/latency_rtl
	patch -p1 -s -d $(OWN_CASES)/latency_rtl < tests/cases/check_latency/write_stage.patch
	! scripts/check_latency -rtl $(OWN_CASES)/latency_rtl -out $(OWN_CASES)/latency > $(OWN_CASES)/latency.log
	grep -q "^FAIL  update_pipeline_lane0 *10 edges (specified 9)" $(OWN_CASES)/latency.log
	grep -q "^FAIL  update_pipeline_lane1 *10 edges (specified 9)" $(OWN_CASES)/latency.log
	@echo "check-cases-latency: the added write stage was found"

# The stage goes into a copy of the tile netlist, on bank 0 alone
check-cases-latency-netlist:
	@mkdir -p $(OWN_CASES)
	tests/cases/check_latency/write_stage_netlist.py 0 $(CASE_TILE_NETLIST) $(OWN_CASES)/latency_tile_stage.v
	! scripts/check_latency -tile-netlist $(OWN_CASES)/latency_tile_stage.v -out $(OWN_CASES)/latency_netlist \
	  > $(OWN_CASES)/latency_netlist.log
	grep -q "^FAIL  update_pipeline_lane0 *9/10 edges (specified 9)" $(OWN_CASES)/latency_netlist.log
	grep -q "^FAIL  update_pipeline_lane1 *9/10 edges (specified 9)" $(OWN_CASES)/latency_netlist.log
	@echo "check-cases-latency-netlist: the added write stage on bank 0 was found"

check-cases-channels:
	@mkdir -p $(OWN_CASES)
	SOURCE_DB=$(CASE_TOP_DB) CASE_DB=$(OWN_CASES)/moved_tile/top.odb \
	  $(OWN_ROAD) tests/cases/check_channels/move_tile.tcl > $(OWN_CASES)/move_tile.log 2>&1
	! scripts/check_channels $(OWN_CASES)/moved_tile/top.odb > $(OWN_CASES)/channels_moved.log
	grep -q "^FAIL  channel  *u_tile2 to u_tile3 across: [0-9.]* um (limit 40 um)" $(OWN_CASES)/channels_moved.log
	@echo "check-cases-channels: the moved tile was found"

check-cases-utilization:
	@mkdir -p $(OWN_CASES)
	! scripts/check_utilization -settings tests/cases/check_utilization/utilization_0p56.tcl \
	  grid_tile $(CASE_TILE_DIR) 2_floorplan > $(OWN_CASES)/utilization_settings.log
	grep -q "^FAIL  settings  *core_utilization 0.56 " $(OWN_CASES)/utilization_settings.log
	SOURCE_DIR=$(CASE_TILE_DIR) CASE_DIR=$(OWN_CASES)/shrunk_core \
	  $(OWN_ROAD) tests/cases/check_utilization/shrink_core.tcl > $(OWN_CASES)/shrink_core.log 2>&1
	! scripts/check_utilization grid_tile $(OWN_CASES)/shrunk_core 2_floorplan > $(OWN_CASES)/utilization_core.log
	grep -q "^FAIL  utilization  2_floorplan: [0-9.]*%.*(limit 52% +/- 1 point)" $(OWN_CASES)/utilization_core.log
	@echo "check-cases-utilization: the wrong setting and the narrower core were found"

# Only the first generated pair breaks the rule, and the others must pass
check-cases-tm2-spacing:
	@mkdir -p $(OWN_CASES)
	$(OWN_PYTHON) tests/cases/check_tm2_spacing/make_lines.py $(OWN_CASES)/tm2_lines > $(OWN_CASES)/make_lines.log
	! scripts/check_tm2_spacing $(OWN_CASES)/tm2_lines/wide_close.gds > $(OWN_CASES)/tm2_wide_close.log
	grep -q "^FAIL  tm2_spacing  *2 edge pairs, closest 3.00 um" $(OWN_CASES)/tm2_wide_close.log
	scripts/check_tm2_spacing $(OWN_CASES)/tm2_lines/narrow_close.gds > $(OWN_CASES)/tm2_narrow_close.log
	scripts/check_tm2_spacing $(OWN_CASES)/tm2_lines/wide_short.gds > $(OWN_CASES)/tm2_wide_short.log
	scripts/check_tm2_spacing $(OWN_CASES)/tm2_lines/wide_apart.gds > $(OWN_CASES)/tm2_wide_apart.log
	@echo "check-cases-tm2-spacing: the close wide lines were found, and the narrow, short and distant pairs passed"
