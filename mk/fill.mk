# ============================================================================
# fill.mk : density fill of the final layouts
# ============================================================================

FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_INPUTS := flow/fill.py mk/fill.mk

# ----------------------------------------------------------------------------
# Layers and margins by level
# ----------------------------------------------------------------------------
# The tile owns the front end and Metal1 to Metal5, which its abstract
# obstructs.  Its metal fill stays 12 um inside its edge, clear of the
# unobstructed pin strips of 10.08 um at its left and right sides.
# TopMetal1 and TopMetal2 over the tiles are left to the top, whose own
# signal and supply wires run there without seeing the tile's GDS.
FILL_TILE_LAYERS := Activ,Metal1,Metal2,Metal3,Metal4,Metal5
FILL_TILE_ARGS   := -top grid_tile -layers $(FILL_TILE_LAYERS) -metal_edge 12

FILL_TOP_LAYERS  := Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
FILL_TOP_ARGS    := -top grid_fuser -layers $(FILL_TOP_LAYERS) -over grid_tile=TopMetal1,TopMetal2

# ----------------------------------------------------------------------------
# Fill of a streamed layout, in place
# ----------------------------------------------------------------------------
# Called by the gds stage of a level right after stream.sh, so that final.gds
# is always the filled layout and its stamp covers both steps.
#   $(call fill_gds,LEVEL_DIR,ARGS)
fill_gds = $(FILL_PYTHON) flow/fill.py $(1)/final.gds $(1)/final.gds $(2) 2>&1 | tee $(1)/logs/9_fill.log

# ----------------------------------------------------------------------------
# Fill into a separate file
# ----------------------------------------------------------------------------
# For trials on a layout of record that must stay as it is.
#   make fill-tile FILL_FROM=build/grid_tile/final.gds FILL_TO=build/fill/grid_tile.gds
.PHONY: fill-tile fill-top

fill-tile fill-top: FILL_LOG = $(basename $(FILL_TO)).fill.log
fill-tile:
	@test -n "$(FILL_FROM)" -a -n "$(FILL_TO)" || { echo "fill-tile: set FILL_FROM and FILL_TO" >&2; exit 1; }
	@mkdir -p $(dir $(FILL_TO))
	$(FILL_PYTHON) flow/fill.py $(FILL_FROM) $(FILL_TO) $(FILL_TILE_ARGS) 2>&1 | tee $(FILL_LOG)

fill-top:
	@test -n "$(FILL_FROM)" -a -n "$(FILL_TO)" || { echo "fill-top: set FILL_FROM and FILL_TO" >&2; exit 1; }
	@mkdir -p $(dir $(FILL_TO))
	$(FILL_PYTHON) flow/fill.py $(FILL_FROM) $(FILL_TO) $(FILL_TOP_ARGS) 2>&1 | tee $(FILL_LOG)
