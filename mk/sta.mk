# ============================================================================
# sta.mk : flat timing and clock tree checks, with their bad inputs
# ============================================================================

STA_DIR   ?= build/sta
STA_CASES ?= build/sta/cases
STA_ROAD  := openroad -no_init -no_splash -threads 1 -exit

# Flat timing reads the sign-off run of each level.  A SPEF entry is a folder
# with CORNER.spef, or one file for every corner.
FLAT_TOP_NETLIST  ?= build/signoff/grid_fuser/layout/final.v
FLAT_TILE_NETLIST ?= build/signoff/grid_tile/layout/final.v
FLAT_TOP_SPEF     ?= build/signoff/grid_fuser/parasitics
FLAT_TILE_SPEF    ?= build/signoff/grid_tile/parasitics

flat_inputs = -top-netlist $(FLAT_TOP_NETLIST) -tile-netlist $(FLAT_TILE_NETLIST) \
              -top-spef $(FLAT_TOP_SPEF)

# Clock checks read the final databases with the flow's extraction.  Before
# routing, set for example
#   make check-clocks-tile CLOCKS_TILE_DB=build/grid_tile/6_cts.odb CLOCKS_TILE_PARASITICS=-estimate
CLOCKS_TILE_DB          ?= $(TILE)/final.odb
CLOCKS_TILE_PARASITICS  ?= -spef $(TILE)/final.spef
CLOCKS_TOP_DB           ?= $(TOP)/final.odb
CLOCKS_TOP_PARASITICS   ?= -spef $(TOP)/final.spef

# The clock cases plant their faults in a copy of this database, and the
# wires of the copy are estimated from placement.
CASE_CLOCKS_DB ?= $(TILE)/final.odb

.PHONY: flat-timing check-clocks-tile check-clocks-top
.PHONY: check-cases-flat-timing check-cases-check-clocks

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
flat-timing:
	scripts/flat_timing $(flat_inputs) -tile-spef $(FLAT_TILE_SPEF) -out $(STA_DIR)/flat_timing

check-clocks-tile:
	scripts/check_clocks $(CLOCKS_TILE_PARASITICS) -out $(STA_DIR)/check_clocks/grid_tile \
	  grid_tile $(CLOCKS_TILE_DB)

check-clocks-top:
	scripts/check_clocks $(CLOCKS_TOP_PARASITICS) -tile $(TILE) -out $(STA_DIR)/check_clocks/grid_fuser \
	  grid_fuser $(CLOCKS_TOP_DB)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on its case, and for the reason that the case plants.
# The flat case first shows that shift mode passes at the slow corner, then
# loads the tile's scan_in[0] net with 10,000 times its capacitance, so the
# scan path from the top's port into every tile misses setup.
check-cases-flat-timing:
	@mkdir -p $(STA_CASES)
	scripts/flat_timing $(flat_inputs) -tile-spef $(FLAT_TILE_SPEF) -modes shift -corners slow \
	  -out $(STA_CASES)/flat_clean > $(STA_CASES)/flat_clean.log
	tests/cases/flat_timing/scale_net.py $(FLAT_TILE_SPEF) slow "scan_in[0]" 10000 $(STA_CASES)/flat_scaled/spef
	! scripts/flat_timing $(flat_inputs) -tile-spef $(STA_CASES)/flat_scaled/spef -modes shift -corners slow \
	  -out $(STA_CASES)/flat_scaled > $(STA_CASES)/flat_scaled.log
	grep -q "^FAIL  shift  slow  setup .*boundary WNS *-[0-9.]* ns" $(STA_CASES)/flat_scaled.log
	grep -q "^ *-[0-9.]*  scan_in\[0\]  *u_tile0/" $(STA_CASES)/flat_scaled/shift_slow.rpt
	@echo "check-cases-flat-timing: the loaded scan_in[0] net in the tiles was found"

check-cases-check-clocks:
	@mkdir -p $(STA_CASES)
	scripts/check_clocks -estimate -modes func -corners slow -out $(STA_CASES)/clocks_clean \
	  grid_tile $(CASE_CLOCKS_DB) > $(STA_CASES)/clocks_clean.log || true
	grep -q "^PASS  grid_tile  func   slow  reach " $(STA_CASES)/clocks_clean.log
	grep -q "^PASS  grid_tile  func   slow  skew " $(STA_CASES)/clocks_clean.log
	SOURCE_DB=$(CASE_CLOCKS_DB) CASE_DB=$(STA_CASES)/clocks_weak/tile.odb FAULT=weak_buffer \
	  $(STA_ROAD) tests/cases/check_clocks/plant_fault.tcl > $(STA_CASES)/clocks_weak.log 2>&1
	! scripts/check_clocks -estimate -modes func -corners slow -out $(STA_CASES)/clocks_weak \
	  grid_tile $(STA_CASES)/clocks_weak/tile.odb > $(STA_CASES)/clocks_weak_check.log
	weak=$$(sed -n 's/^plant_fault: weak_buffer \([^ ]*\) .*/\1/p' $(STA_CASES)/clocks_weak.log) && \
	  grep -q "^FAIL  grid_tile  func   slow  slew .*driven by $$weak)" $(STA_CASES)/clocks_weak_check.log
	grep -q "^FAIL  grid_tile  func   slow  skew " $(STA_CASES)/clocks_weak_check.log
	SOURCE_DB=$(CASE_CLOCKS_DB) CASE_DB=$(STA_CASES)/clocks_open/tile.odb FAULT=no_driver \
	  $(STA_ROAD) tests/cases/check_clocks/plant_fault.tcl > $(STA_CASES)/clocks_open.log 2>&1
	! scripts/check_clocks -estimate -modes func -corners slow -out $(STA_CASES)/clocks_open \
	  grid_tile $(STA_CASES)/clocks_open/tile.odb > $(STA_CASES)/clocks_open_check.log
	grep -q "^FAIL  grid_tile  func   slow  reach .* [1-9][0-9]* with no clock" $(STA_CASES)/clocks_open_check.log
	@echo "check-cases-check-clocks: the weak clock buffer and the removed leaf driver were found"
