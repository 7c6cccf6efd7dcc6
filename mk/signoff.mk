# ============================================================================
# signoff.mk : whole sign-off of both levels and the own checks
# ============================================================================

SIGNOFF_RUN_JOBS ?= 4

# The top's whole run at six jobs, with the tile's report in place and the
# extra rule decks left out, took 78 minutes, and the machine's memory in use
# stayed under 25 GB with the own checks running beside it (run 27).  Its
# decks beside two other heavy runs ran the 47 GB machine out of memory once
# (run 20), so it runs alone.
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_OUT      ?= build/signoff

# A run of record adds --record, which renews runs/signoff.csv.
SIGNOFF_RUN_FLAGS ?=

.PHONY: signoff signoff-tile signoff-top own-signoff-checks flat-timing-of-record

# Every level is rebuilt from the committed files, signed off, and then held
# to the targets that the sign-off command does not measure.  A verdict other
# than PASS is kept in a status file, so that the top's run and the own
# checks still follow a tile that is open, and the goal fails at the end.
# Run it with -k, so that a failing own check stops none of the others.
signoff: signoff-tile signoff-top own-signoff-checks flat-timing-of-record
	@grep -H . $(SIGNOFF_OUT)/*.status
	@! grep -qv '^0$$' $(SIGNOFF_OUT)/*.status

signoff-tile: views-tile
	@mkdir -p $(SIGNOFF_OUT)
	status=0; $(SIGNOFF) run signoff/grid_tile.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_RUN_JOBS) \
	  --out $(SIGNOFF_OUT)/grid_tile || status=$$?; echo $$status > $(SIGNOFF_OUT)/grid_tile.status

signoff-top: gds-top signoff-tile
	status=0; $(SIGNOFF) run signoff/grid_fuser.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_TOP_JOBS) \
	  --out $(SIGNOFF_OUT)/grid_fuser || status=$$?; echo $$status > $(SIGNOFF_OUT)/grid_fuser.status

# The own checks read the final files of both levels and run beside the
# top's sign-off.  Flat timing reads sign-off's extraction of both, so it
# follows the top's run.
own-signoff-checks: export SCAN_TILE_NETLIST = $(TILE)/final.v
own-signoff-checks: export SCAN_TOP_NETLIST  = $(TOP)/final.v
own-signoff-checks: views-tile gds-top
	$(MAKE) -k check-withdrawn own-checks scan-shift-tile scan-shift-top four-state \
	  check-clocks-tile check-clocks-top

flat-timing-of-record: signoff-top
	$(MAKE) flat-timing
