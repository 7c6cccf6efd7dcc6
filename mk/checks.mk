# ============================================================================
# checks.mk : project checks, bad-input cases and CI
# ============================================================================

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 6
CI_DIR       ?= build/ci
CASES_DIR    ?= build/checks/cases

TILE_DIR := build/grid_tile
TOP_DIR  := build/grid_fuser

.PHONY: ci ci-bench ci-early-tile ci-early-top ci-withdrawn ci-floorplan-tile ci-four-state
.PHONY: check-withdrawn check-floorplan-tile check-floorplan-top check-cases
.PHONY: check-cases-withdrawn check-cases-floorplan

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
ci: ci-bench ci-early-tile ci-early-top ci-withdrawn ci-floorplan-tile ci-four-state check-cases
	@echo "ci: every part passed"

ci-bench:
	$(SIGNOFF) run signoff/grid_fuser.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/bench

ci-early-tile: gpl-tile
	$(SIGNOFF) run signoff/grid_tile.toml --early $(TILE_DIR)/4_gpl.odb -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_tile

ci-early-top: synth-top
	$(SIGNOFF) run signoff/grid_fuser.toml --early $(TOP_DIR)/synth.v -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early_top

ci-withdrawn: check-withdrawn

ci-floorplan-tile: check-floorplan-tile

ci-four-state: four-state

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
check-withdrawn: synth-tile synth-top
	scripts/check_withdrawn $(TILE_DIR)/synth.v $(TOP_DIR)/synth.v \
	  $(wildcard $(TILE_DIR)/final.v $(TOP_DIR)/final.v \
	    build/signoff/grid_tile/layout/final.v build/signoff/grid_fuser/layout/final.v)

check-floorplan-tile: gpl-tile
	scripts/check_floorplan grid_tile $(TILE_DIR)

check-floorplan-top: gpl-top
	scripts/check_floorplan grid_fuser $(TOP_DIR)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on its case, and for the reason that the case plants.
check-cases: check-cases-withdrawn check-cases-floorplan check-cases-four-state

check-cases-withdrawn:
	@mkdir -p $(CASES_DIR)
	! scripts/check_withdrawn tests/cases/check_withdrawn/one_instance.v > $(CASES_DIR)/withdrawn.log
	grep -q "1 instance of RM_IHPSG13_2P_1024x32_c2_bm_bist" $(CASES_DIR)/withdrawn.log
	@echo "check-cases-withdrawn: the one instance was found"

check-cases-floorplan: gpl-tile
	@mkdir -p $(CASES_DIR)
	! scripts/check_floorplan -settings tests/cases/check_floorplan/aspect_1p4.tcl grid_tile $(TILE_DIR) \
	  > $(CASES_DIR)/floorplan_aspect.log
	grep -q "^FAIL  settings  *aspect_ratio 1.4 " $(CASES_DIR)/floorplan_aspect.log
	SOURCE_DIR=$(TILE_DIR) CASE_DIR=$(CASES_DIR)/flipped \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/check_floorplan/flip_bank.tcl \
	  > $(CASES_DIR)/flip_bank.log 2>&1
	! scripts/check_floorplan grid_tile $(CASES_DIR)/flipped > $(CASES_DIR)/floorplan_flipped.log
	grep -q "^FAIL  orientation .* north in MX (target R0)" $(CASES_DIR)/floorplan_flipped.log
	@echo "check-cases-floorplan: the wrong aspect and the flipped bank were found"
