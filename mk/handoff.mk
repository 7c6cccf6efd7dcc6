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

.PHONY: handoff handoff-abstracts antenna-tile-inputs

handoff: handoff-abstracts
	@echo "handoff: views written to $(HANDOFF)"

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------
# The top's abstract sums the tile pins' areas from the tile's new abstract.
handoff-abstracts:
	$(call stage,$(HANDOFF)/grid_tile.lef,flow/views.tcl $(TILE_COMMON) $(TILE)/final.odb, \
	  env $(HANDOFF_TILE_ENV) VIEW=lef $(OPENROAD) flow/views.tcl 2>&1 | tee $(HANDOFF)/logs/grid_tile_lef.log)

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
