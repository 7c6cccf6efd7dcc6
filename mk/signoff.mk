# ============================================================================
# signoff.mk : whole sign-off of both levels and the own checks
# ============================================================================

SIGNOFF_RUN_JOBS ?= 8

# The top's whole run at six jobs, with the tile's report in place and the
# extra rule decks left out, took 78 minutes, and the machine's memory in use
# stayed under 25 GB with the own checks running beside it (run 27).  Its
# decks beside two other heavy runs ran the 47 GB machine out of memory once
# (run 20), so it runs alone.
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_OUT      ?= build/signoff

# A run of record adds --record, which renews runs/signoff.csv.
SIGNOFF_RUN_FLAGS ?=

.PHONY: signoff signoff-tile signoff-top own-signoff-checks

# Every level is rebuilt from the committed files, signed off, and then held
# to the targets that the sign-off command does not measure.
signoff: signoff-tile signoff-top own-signoff-checks
	@echo "signoff: both levels and the own checks ran; read the verdicts above"

signoff-tile: views-tile
	$(SIGNOFF) run signoff/grid_tile.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_RUN_JOBS) --out $(SIGNOFF_OUT)/grid_tile

signoff-top: gds-top signoff-tile
	$(SIGNOFF) run signoff/grid_fuser.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_TOP_JOBS) --out $(SIGNOFF_OUT)/grid_fuser

# The own checks read the final files of both levels.
own-signoff-checks: export SCAN_TILE_NETLIST = $(TILE)/final.v
own-signoff-checks: export SCAN_TOP_NETLIST  = $(TOP)/final.v
own-signoff-checks: views-tile gds-top
	$(MAKE) check-withdrawn own-checks scan-shift-tile scan-shift-top four-state \
	  flat-timing check-clocks-tile check-clocks-top
