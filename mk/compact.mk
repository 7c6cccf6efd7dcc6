# ============================================================================
# compact.mk : compact derivative of the block top
# ============================================================================

COMPACT := build/grid_fuser_compact

compact_DIR       := $(COMPACT)
compact_SETTINGS  := flow/settings/grid_fuser.tcl flow/settings/grid_fuser_compact.tcl
compact_ENV       := DESIGN=grid_fuser_compact BUILD_DIR=$(COMPACT) KIT_DIR=$(KIT) SDC_FILE=$(TOP_SDC) TILE_DIR=$(TILE)
compact_COMMON    := flow/common.tcl $(compact_SETTINGS) $(TOP_SDC) $(KIT_VIEWS) $(TILE_VIEWS)
compact_FLOORPLAN := flow/floorplan_grid_fuser_compact.tcl
compact_CONFIG    := signoff/grid_fuser_compact.toml

# Its first ECO round left setup at -0.521 ns at sign-off (run 58, round 1)
# on a crossbar queue pointer that the round had routed again, which it sees
# only as a placement estimate.  A second round on sign-off's extraction of
# the first mends such nets, as in the tile.  The second round still left
# -0.405 ns, clock slew at 152.2 ps and register skew at 0.510 ns (run 58),
# which the trim stage takes on sign-off's extraction of that round.  The
# trim stage moves the SRAM branch's first delay buffer beside the root and
# judges the 746 um wire that this leaves by its estimate.  Routed, it gave
# 215.4 ps of clock slew, an SRAM offset of 0.281 ns and -0.048 ns of hold
# at sign-off on a rasterizer's table inputs (run 67).  The SRAM branch
# stage and a hold repair follow, each on sign-off's extraction of the stage
# before (flow/eco_sram.tcl, flow/eco_hold.tcl).
compact_ECO_LAST  := 8_hold
compact_TRIM_FROM := 8_eco2

COMPACT_SIGNOFF  = $(SIGNOFF_OUT)/grid_fuser_compact
COMPACT_OWN     := build/own_checks_compact

.PHONY: signoff-compact signoff-compact-top own-signoff-checks-compact flat-timing-compact
.PHONY: check-withdrawn-compact check-floorplan-compact check-utilization-compact
.PHONY: ci-early-compact ci-floorplan-compact ci-withdrawn-compact check-cases-floorplan-compact

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The derivative is built on the tile of release 1.0, whose own sign-off run
# the top's check of the levels reads.  Run it with -k, as make signoff.
signoff-compact: signoff-tile signoff-compact-top own-signoff-checks-compact flat-timing-compact
	@grep -H . $(SIGNOFF_OUT)/grid_tile.status $(SIGNOFF_OUT)/grid_fuser_compact.status
	@! grep -qv '^0$$' $(SIGNOFF_OUT)/grid_tile.status $(SIGNOFF_OUT)/grid_fuser_compact.status

signoff-compact-top: gds-compact signoff-tile
	status=0; $(SIGNOFF) run $(compact_CONFIG) $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_TOP_JOBS) \
	  --out $(COMPACT_SIGNOFF) || status=$$?; echo $$status > $(SIGNOFF_OUT)/grid_fuser_compact.status

# Every own check of the top, on the derivative's final files
own-signoff-checks-compact: views-tile gds-compact
	$(MAKE) -k check-withdrawn-compact check-floorplan-compact check-utilization-compact \
	  check-latency-netlist check-channels check-tm2-spacing scan-shift-top check-clocks-top four-state \
	  LATENCY_TOP_NETLIST=$(COMPACT)/final.v CHANNELS_DB=$(COMPACT)/final.odb TM2_GDS=$(COMPACT)/final.gds \
	  SCAN_TOP_NETLIST=$(COMPACT)/final.v SCAN_TILE_NETLIST=$(TILE)/final.v SIMS_DIR=build/sims_compact \
	  CLOCKS_TOP_DB=$(COMPACT)/final.odb CLOCKS_TOP_PARASITICS="-spef $(COMPACT)/final.spef" \
	  OWN_DIR=$(COMPACT_OWN) STA_DIR=build/sta_compact

flat-timing-compact: signoff-compact-top
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(COMPACT_SIGNOFF)/layout/final.v FLAT_TOP_SPEF=$(COMPACT_SIGNOFF)/parasitics \
	  STA_DIR=build/sta_compact

# ----------------------------------------------------------------------------
# Own checks of the derivative
# ----------------------------------------------------------------------------
check-withdrawn-compact: synth-compact
	scripts/check_withdrawn $(COMPACT)/synth.v \
	  $(wildcard $(COMPACT)/final.v $(COMPACT_SIGNOFF)/layout/final.v)

check-floorplan-compact: gpl-compact
	scripts/check_floorplan grid_fuser_compact $(COMPACT)

check-utilization-compact:
	scripts/check_utilization grid_fuser_compact $(COMPACT) $(UTILIZATION_STAGES)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The derivative's top is not placed in CI, because its floorplan needs the
# tile's views.  Its settings are held to the outline and its constraints to
# the limits on the synthesized netlist.
ci: ci-early-compact ci-floorplan-compact ci-withdrawn-compact check-cases-floorplan-compact

ci-early-compact: synth-compact
	$(SIGNOFF) run $(compact_CONFIG) --early $(COMPACT)/synth.v -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_compact

ci-floorplan-compact:
	scripts/check_floorplan -settings-only grid_fuser_compact

ci-withdrawn-compact: synth-compact
	scripts/check_withdrawn $(COMPACT)/synth.v

check-cases-floorplan-compact:
	@mkdir -p $(CASES_DIR)
	! scripts/check_floorplan -settings tests/cases/check_floorplan/compact_faults.tcl -settings-only grid_fuser_compact \
	  > $(CASES_DIR)/floorplan_compact.log
	grep -q "^FAIL  settings  *core_rows 743: .* 10420702 um2 (at most 10400000)" $(CASES_DIR)/floorplan_compact.log
	grep -q "^FAIL  settings  *macro_orientation MX (target R0)" $(CASES_DIR)/floorplan_compact.log
	grep -q "^FAIL  settings  *pin_edges west {radar_\* lidar_\* ego_\* query_\*} north" $(CASES_DIR)/floorplan_compact.log
	@echo "check-cases-floorplan-compact: the extra row, the flipped macros and the moved query pins were found"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The released hand-off targets, pointed at the derivative's databases.  They
# read sign-off's extraction of a level under the level's own name, so the
# derivative's run is linked in as grid_fuser.
HANDOFF_COMPACT := build/handoff_compact
compact_handoff  = $(MAKE) $(1) HANDOFF=$(HANDOFF_COMPACT) HANDOFF_SIGNOFF=$(HANDOFF_COMPACT)/signoff \
                     TOP=$(COMPACT) TOP_ENV="$(compact_ENV)" TOP_COMMON="$(compact_COMMON)" \
                     FLAT_TOP_NETLIST=$(COMPACT_SIGNOFF)/layout/final.v FLAT_TOP_SPEF=$(COMPACT_SIGNOFF)/parasitics

.PHONY: handoff-compact check-handoff-compact check-cases-handoff-compact compare-port-arcs-compact
.PHONY: antenna-tile-inputs-compact
.PHONY: compact-signoff-links

compact-signoff-links:
	@mkdir -p $(HANDOFF_COMPACT)/signoff
	ln -sfn $(abspath $(COMPACT_SIGNOFF)) $(HANDOFF_COMPACT)/signoff/grid_fuser
	ln -sfn $(abspath $(SIGNOFF_OUT)/grid_tile) $(HANDOFF_COMPACT)/signoff/grid_tile

handoff-compact: compact-signoff-links
	$(call compact_handoff,handoff)

check-handoff-compact: compact-signoff-links
	$(call compact_handoff,check-handoff)

check-cases-handoff-compact: compact-signoff-links
	$(call compact_handoff,check-cases-handoff)

compare-port-arcs-compact: compact-signoff-links
	$(call compact_handoff,compare-port-arcs)

antenna-tile-inputs-compact: compact-signoff-links
	$(call compact_handoff,antenna-tile-inputs)

# ----------------------------------------------------------------------------
# Bad inputs of the top's floorplan check
# ----------------------------------------------------------------------------
# A tile's scan output gate moved from scan_mode to scan_en must cost the
# chain through that tile.
.PHONY: check-cases-floorplan-chains

check-cases-floorplan-chains: place-compact
	@mkdir -p $(CASES_DIR)
	SOURCE_DIR=$(COMPACT) CASE_DIR=$(CASES_DIR)/ungated \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/check_floorplan/ungate_tile_scan.tcl \
	  > $(CASES_DIR)/ungate_tile_scan.log 2>&1
	! scripts/check_floorplan grid_fuser_compact $(CASES_DIR)/ungated > $(CASES_DIR)/floorplan_ungated.log
	grep -q "^FAIL  chains  *11 chains (target 12)" $(CASES_DIR)/floorplan_ungated.log
	@echo "check-cases-floorplan-chains: the tile chain behind the moved gate was found"
