# ============================================================================
# Makefile : physical flow of grid_tile and grid_fuser
# ============================================================================
SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

KIT  := build/kit
TILE := build/grid_tile
TOP  := build/grid_fuser

TILE_SDC ?= constraints/grid_tile.sdc
TOP_SDC  ?= constraints/grid_fuser.sdc

# ----------------------------------------------------------------------------
# RTL by level
# ----------------------------------------------------------------------------
# The tile is its own module, its tile_* units and the fine combine.  The top
# reads every file, because slang elaborates a black box's body too, and
# synthesis keeps grid_tile as a black box.
PACKAGE   := rtl/grid_pkg.sv
WRAPPERS  := rtl/sram_2p_512x32.sv rtl/sram_1p_256x32.sv rtl/clock_gate.sv \
             rtl/sync_2ff.sv rtl/reset_sync.sv
TILE_RTL  := $(PACKAGE) $(WRAPPERS) rtl/grid_tile.sv \
             $(sort $(wildcard rtl/tile_*.sv)) rtl/mass_combine_fine.sv
TOP_RTL   := $(PACKAGE) $(WRAPPERS) \
             $(filter-out $(PACKAGE) $(WRAPPERS),$(sort $(wildcard rtl/*.sv)))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs when the digest of its inputs differs from the one kept beside
# its output, so new file dates alone never rerun it.  A lock on the level's
# folder makes a second make wait for the first and then find it current.
#   $(call stage,OUTPUT,INPUTS,COMMAND)
define stage
	@mkdir -p $(dir $(1))logs
	@flock $(dir $(1)).lock bash -eo pipefail -c \
	  'flow/stamp.sh check $(1) $(2) || { $(3) && flow/stamp.sh write $(1) && \
	    echo "$(notdir $(1)) $$SECONDS s" >> $(dir $(1))logs/runtimes.txt; }'
endef

# One ECO round: sign-off's parasitics of the database FROM, then the stage
# SCRIPT from FROM to TO.
#   $(call eco_round,LEVEL_DIR,CONFIG,ENV,COMMON,FROM,TO[,SCRIPT])
define eco_round
	$(call stage,$(1)/$(5)_slow.spef,$(2) $(1)/$(5).odb, \
	  $(SIGNOFF) run $(2) --only parasitics -D routed=$(5) --out $(1)/parasitics_$(5) && \
	  cp $(1)/parasitics_$(5)/parasitics/slow_1p08V_125C.spef $(1)/$(5)_slow.spef && \
	  cp $(1)/parasitics_$(5)/parasitics/fast_1p32V_m40C.spef $(1)/$(5)_fast.spef)
	$(call stage,$(1)/$(6).odb,$(or $(7),flow/eco.tcl) $(4) $(1)/$(5).odb $(1)/$(5)_slow.spef, \
	  env $(3) ECO_FROM=$(5) ECO_TO=$(6) $(OPENROAD) $(or $(7),flow/eco.tcl) 2>&1 | tee $(1)/logs/$(6).log)
endef

KIT_SOURCES := $(sort $(foreach view,lef lib gds verilog, \
                 $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/$(view)/RM_IHPSG13_*)))
KIT_VIEWS   := $(KIT)/manifest.sha256

TILE_ENV := DESIGN=grid_tile BUILD_DIR=$(TILE) KIT_DIR=$(KIT) SDC_FILE=$(TILE_SDC)
TOP_ENV  := DESIGN=grid_fuser BUILD_DIR=$(TOP) KIT_DIR=$(KIT) SDC_FILE=$(TOP_SDC) TILE_DIR=$(TILE)

TILE_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

TILE_VIEWS := $(TILE)/grid_tile.lef $(TILE)/grid_tile.gds $(TILE)/grid_tile_slow.lib \
              $(TILE)/grid_tile_typ.lib $(TILE)/grid_tile_fast.lib

TILE_COMMON := flow/common.tcl flow/settings/grid_tile.tcl $(TILE_SDC) $(KIT_VIEWS)
TOP_COMMON  := flow/common.tcl flow/settings/grid_fuser.tcl $(TOP_SDC) $(KIT_VIEWS) $(TILE_VIEWS)

YOSYS    := yosys -q
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: place kit
.PHONY: synth-tile floorplan-tile pdn-tile gpl-tile place-tile views-tile
.PHONY: cts-tile grt-tile route-tile eco-tile final-tile gds-tile
.PHONY: picture-tile flow-cases

place: place-tile place-top

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
kit:
	$(call stage,$(KIT_VIEWS),flow/kit_setup.sh $(KIT_SOURCES), \
	  flow/kit_setup.sh $(KIT) 2>&1 | tee $(KIT)/logs/kit_setup.log)

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
synth-tile: kit
	$(call stage,$(TILE)/synth.v,flow/synth.tcl flow/cell_report.py flow/settings/grid_tile.tcl $(KIT_VIEWS) $(TILE_RTL), \
	  env $(TILE_ENV) RTL_FILES="$(TILE_RTL)" $(YOSYS) -l $(TILE)/logs/1_synth.log -c flow/synth.tcl && \
	  flow/cell_report.py $(TILE)/synth_stat.json $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(TILE)/synth_cells.rpt $(KIT)/lef/*.lef)

floorplan-tile: synth-tile
	$(call stage,$(TILE)/2_floorplan.odb,flow/floorplan.tcl flow/floorplan_grid_tile.tcl $(TILE_COMMON) $(TILE)/synth.v, \
	  env $(TILE_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(TILE)/logs/2_floorplan.log)

pdn-tile: floorplan-tile
	$(call stage,$(TILE)/3_pdn.odb,flow/pdn.tcl flow/pdn_grid_tile.tcl $(TILE_COMMON) $(TILE)/2_floorplan.odb, \
	  env $(TILE_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(TILE)/logs/3_pdn.log)

gpl-tile: pdn-tile
	$(call stage,$(TILE)/4_gpl.odb,flow/global_place.tcl $(TILE_COMMON) $(TILE)/3_pdn.odb, \
	  env $(TILE_ENV) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(TILE)/logs/4_gpl.log)

place-tile: gpl-tile
	$(call stage,$(TILE)/5_place.odb,flow/place.tcl $(TILE_COMMON) $(TILE)/4_gpl.odb, \
	  env $(TILE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(TILE)/logs/5_place.log)

cts-tile: place-tile
	$(call stage,$(TILE)/6_cts.odb,flow/cts.tcl $(TILE_COMMON) $(TILE)/5_place.odb, \
	  env $(TILE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(TILE)/logs/6_cts.log)

grt-tile: cts-tile
	$(call stage,$(TILE)/7_grt.odb,flow/global_route.tcl $(TILE_COMMON) $(TILE)/6_cts.odb, \
	  env $(TILE_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(TILE)/logs/7_grt.log)

route-tile: grt-tile
	$(call stage,$(TILE)/8_route.odb,flow/detail_route.tcl $(TILE_COMMON) $(TILE)/7_grt.odb, \
	  env $(TILE_ENV) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(TILE)/logs/8_route.log)

# Each ECO round repairs on sign-off's own extraction of the database before
# it.  The second round mends what re-routing cost the first (-0.124 and
# -0.031 ns before rounds 1 and 2 of run 32, -0.004 ns after).  A third round
# traded that for -0.022 ns on another path (run 37), so the tile keeps two.
eco-tile: route-tile
	$(call eco_round,$(TILE),signoff/grid_tile.toml,$(TILE_ENV),$(TILE_COMMON),8_route,8_eco)
	$(call eco_round,$(TILE),signoff/grid_tile.toml,$(TILE_ENV),$(TILE_COMMON),8_eco,8_eco2)

final-tile: eco-tile
	$(call stage,$(TILE)/final.odb,flow/final.tcl $(TILE_COMMON) $(TILE)/8_eco2.odb, \
	  env $(TILE_ENV) ECO_LAST=8_eco2 $(OPENROAD) flow/final.tcl 2>&1 | tee $(TILE)/logs/9_final.log)

# The streamed layout is filled to the kit's density rules in place, so that
# final.gds is always the filled one.
gds-tile: final-tile
	$(call stage,$(TILE)/final.gds,flow/stream.sh $(FILL_INPUTS) $(TILE)/final.odb, \
	  flow/stream.sh $(TILE) grid_tile $(KIT)/lef/$(TILE_MACRO).lef 2>&1 | tee $(TILE)/logs/9_stream.log && \
	  $(call fill_gds,$(TILE),$(FILL_TILE_ARGS)))

# Each timing view comes from a session of its own with one corner loaded.
views-tile: gds-tile
	$(call stage,$(TILE)/grid_tile.lef,flow/views.tcl $(TILE_COMMON) $(TILE)/final.odb, \
	  env $(TILE_ENV) VIEW=lef $(OPENROAD) flow/views.tcl 2>&1 | tee $(TILE)/logs/10_view_lef.log)
	$(call stage,$(TILE)/grid_tile.gds,$(TILE)/final.gds, \
	  cp $(TILE)/final.gds $(TILE)/grid_tile.gds)
	$(foreach corner,slow typ fast, \
	  $(call stage,$(TILE)/grid_tile_$(corner).lib,flow/views.tcl $(TILE_COMMON) $(TILE)/final.odb, \
	    env $(TILE_ENV) VIEW=$(corner) $(OPENROAD) flow/views.tcl 2>&1 | tee $(TILE)/logs/10_view_$(corner).log))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The released top and its compact derivative share every stage but the
# floorplan.  Each has its own build folder, settings and sign-off
# configuration, named by the stem of the target (synth-top, synth-compact).
TOP_LEVELS := top compact

top_DIR       := $(TOP)
top_ENV       := $(TOP_ENV)
top_COMMON    := $(TOP_COMMON)
top_SETTINGS  := flow/settings/grid_fuser.tcl
top_FLOORPLAN := flow/floorplan.tcl flow/floorplan_grid_fuser.tcl
top_CONFIG    := signoff/grid_fuser.toml
top_ECO_LAST  := 8_trim
top_TRIM_FROM := 8_eco

top_stage = $(foreach level,$(TOP_LEVELS),$(1)-$(level))

.PHONY: $(foreach stage,synth floorplan pdn gpl place cts grt route eco final gds picture,$(call top_stage,$(stage)))

$(call top_stage,synth): synth-%: kit
	$(call stage,$($*_DIR)/synth.v,flow/synth.tcl flow/cell_report.py $($*_SETTINGS) $(KIT_VIEWS) $(TOP_RTL), \
	  env $($*_ENV) RTL_FILES="$(TOP_RTL)" $(YOSYS) -l $($*_DIR)/logs/1_synth.log -c flow/synth.tcl && \
	  flow/cell_report.py $($*_DIR)/synth_stat.json $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $($*_DIR)/synth_cells.rpt $(KIT)/lef/*.lef)

$(call top_stage,floorplan): floorplan-%: synth-% views-tile
	$(call stage,$($*_DIR)/2_floorplan.odb,$($*_FLOORPLAN) $($*_COMMON) $($*_DIR)/synth.v, \
	  env $($*_ENV) $(OPENROAD) $(firstword $($*_FLOORPLAN)) 2>&1 | tee $($*_DIR)/logs/2_floorplan.log)

$(call top_stage,pdn): pdn-%: floorplan-%
	$(call stage,$($*_DIR)/3_pdn.odb,flow/pdn.tcl flow/pdn_grid_fuser.tcl $($*_COMMON) $($*_DIR)/2_floorplan.odb, \
	  env $($*_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $($*_DIR)/logs/3_pdn.log)

$(call top_stage,gpl): gpl-%: pdn-%
	$(call stage,$($*_DIR)/4_gpl.odb,flow/global_place.tcl $($*_COMMON) $($*_DIR)/3_pdn.odb, \
	  env $($*_ENV) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $($*_DIR)/logs/4_gpl.log)

$(call top_stage,place): place-%: gpl-%
	$(call stage,$($*_DIR)/5_place.odb,flow/place.tcl $($*_COMMON) $($*_DIR)/4_gpl.odb, \
	  env $($*_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $($*_DIR)/logs/5_place.log)

$(call top_stage,cts): cts-%: place-%
	$(call stage,$($*_DIR)/6_cts.odb,flow/cts.tcl $($*_COMMON) $($*_DIR)/5_place.odb $(TILE)/grid_tile_insertion.txt, \
	  env $($*_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $($*_DIR)/logs/6_cts.log)

$(call top_stage,grt): grt-%: cts-%
	$(call stage,$($*_DIR)/7_grt.odb,flow/global_route.tcl $($*_COMMON) $($*_DIR)/6_cts.odb, \
	  env $($*_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $($*_DIR)/logs/7_grt.log)

$(call top_stage,route): route-%: grt-%
	$(call stage,$($*_DIR)/8_route.odb,flow/detail_route.tcl $($*_COMMON) $($*_DIR)/7_grt.odb, \
	  env $($*_ENV) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $($*_DIR)/logs/8_route.log)

# The tree stage builds the top's clock repairs, so one round closes its
# timing.  In run 40 the first round met setup (+0.075 ns) and hold
# (+0.032 ns), and the second and third changed 25 and 4 nets for 53 and 24
# minutes.  The round leaves a crossbar queue's clock gate driving its first
# buffer from afar (154.1 ps of slew in run 63), so the released top gets the
# trim stage straight after its round.  A level
# whose last stage is 8_eco2 gets a second round, as the tile does, and one
# whose last stage is 8_trim gets the trim stage after the round named by
# TRIM_FROM (8_eco2 gives it both rounds).  One whose last stage is 8_hold
# gets, after the trim stage, the SRAM branch stage and then a hold repair,
# each on sign-off's extraction of the stage before.
$(call top_stage,eco): eco-%: route-%
	$(call eco_round,$($*_DIR),$($*_CONFIG),$($*_ENV),$($*_COMMON),8_route,8_eco)
	$(if $(filter 8_eco2,$($*_ECO_LAST) $($*_TRIM_FROM)),$(call eco_round,$($*_DIR),$($*_CONFIG),$($*_ENV),$($*_COMMON),8_eco,8_eco2))
	$(if $(filter 8_trim 8_hold,$($*_ECO_LAST)),$(call eco_round,$($*_DIR),$($*_CONFIG),$($*_ENV),$($*_COMMON),$($*_TRIM_FROM),8_trim,flow/eco_trim.tcl))
	$(if $(filter 8_hold,$($*_ECO_LAST)),$(call eco_round,$($*_DIR),$($*_CONFIG),$($*_ENV),$($*_COMMON),8_trim,8_sram,flow/eco_sram.tcl))
	$(if $(filter 8_hold,$($*_ECO_LAST)),$(call eco_round,$($*_DIR),$($*_CONFIG),$($*_ENV),$($*_COMMON),8_sram,8_hold,flow/eco_hold.tcl))

$(call top_stage,final): final-%: eco-%
	$(call stage,$($*_DIR)/final.odb,flow/final.tcl $($*_COMMON) $($*_DIR)/$($*_ECO_LAST).odb, \
	  env $($*_ENV) ECO_LAST=$($*_ECO_LAST) $(OPENROAD) flow/final.tcl 2>&1 | tee $($*_DIR)/logs/9_final.log)

$(call top_stage,gds): gds-%: final-%
	$(call stage,$($*_DIR)/final.gds,flow/stream.sh $(FILL_INPUTS) $($*_DIR)/final.odb $(TILE)/grid_tile.gds, \
	  flow/stream.sh $($*_DIR) grid_fuser $(TOP_MACROS:%=$(KIT)/lef/%.lef) $(TILE)/grid_tile.lef \
	    2>&1 | tee $($*_DIR)/logs/9_stream.log && \
	  $(call fill_gds,$($*_DIR),$(FILL_TOP_ARGS)))

# ----------------------------------------------------------------------------
# Pictures and planted faults
# ----------------------------------------------------------------------------
picture-tile: place-tile
	flow/layout_picture.sh $(TILE)/5_place.odb $(TILE)/5_place.png $(KIT)/lef/*.lef

$(call top_stage,picture): picture-%: place-%
	flow/layout_picture.sh $($*_DIR)/5_place.odb $($*_DIR)/5_place.png $(KIT)/lef/*.lef $(TILE)/grid_tile.lef

flow-cases: floorplan-tile
	flow/check_cases.sh

include $(wildcard mk/*.mk)

# ----------------------------------------------------------------------------
# Models and exhaustive checks (outside CI)
# ----------------------------------------------------------------------------
.PHONY: model combine-check

model:
	$(MAKE) -C model/murphi all

combine-check:
	tests/combine/run.sh -j 8
