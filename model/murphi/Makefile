# ============================================================================
# Makefile : model checks of the tile and coarse lanes
# ============================================================================

RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 2
TIMEOUT ?= 300
BUILD   ?= $(abspath ../../build/murphi)

# ----------------------------------------------------------------------------
# Runs and their bounds
# ----------------------------------------------------------------------------

TILE_RUNS   := tile_updates tile_clear tile_query tile_mixed tile_queries
COARSE_RUNS := coarse_updates coarse_clear coarse_queries coarse_mixed

tile_updates_SET   := NUM_UPDATES=4 NUM_CLEARS=0 NUM_QUERIES=0
tile_clear_SET     := NUM_UPDATES=3 NUM_CLEARS=1 NUM_QUERIES=0 WRITTEN_WORDS=2
tile_query_SET     := NUM_UPDATES=3 NUM_CLEARS=0 NUM_QUERIES=1 WRITTEN_WORDS=2
tile_mixed_SET     := NUM_UPDATES=2 NUM_CLEARS=1 NUM_QUERIES=1 WRITTEN_WORDS=2
tile_queries_SET   := NUM_UPDATES=2 NUM_CLEARS=0 NUM_QUERIES=2 WRITTEN_WORDS=2
tile_fault_SET     := NUM_UPDATES=4 NUM_CLEARS=0 NUM_QUERIES=0 FAULT=1

coarse_updates_SET := NUM_UPDATES=4 NUM_CLEARS=0 NUM_QUERIES=0
coarse_clear_SET   := NUM_UPDATES=3 NUM_CLEARS=1 NUM_QUERIES=0
coarse_queries_SET := NUM_UPDATES=3 NUM_CLEARS=0 NUM_QUERIES=2
coarse_mixed_SET   := NUM_UPDATES=2 NUM_CLEARS=1 NUM_QUERIES=2

RUN_COUNT := $(words $(TILE_RUNS) $(COARSE_RUNS) tile_fault)

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------

# Every run has two threads, so runs must never overlap.
.NOTPARALLEL:

.PHONY: all tile coarse fault clean $(TILE_RUNS) $(COARSE_RUNS) tile_fault

all: tile coarse fault
	@echo "murphi: $(RUN_COUNT) passed, 0 failed"

tile: $(TILE_RUNS)

coarse: $(COARSE_RUNS)

fault: tile_fault

# model copy with the run's bounds, verifier build and run
define verify
	@command -v $(RUMUR) > /dev/null || { echo "$@: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	@cp $(1) $(BUILD)/$@.m
	@for setting in $($@_SET); do \
	  name=$${setting%%=*}; \
	  grep -q "^  $$name *: " $(BUILD)/$@.m || { echo "$@: no constant $$name in $(1)"; exit 1; }; \
	  sed -i "s/^\(  $$name *:\).*/\1 $${setting#*=};/" $(BUILD)/$@.m; \
	done
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $(BUILD)/$@.c $(BUILD)/$@.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@status=0; timeout $(TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; echo $$status > $(BUILD)/$@.status
endef

define summary
$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$@.log)
endef

$(TILE_RUNS): tile_lanes.m
	$(call verify,$<)
	@test "$$(cat $(BUILD)/$@.status)" = 0 && grep -q "No error found" $(BUILD)/$@.log \
	  || { tail -n 80 $(BUILD)/$@.log; echo "$@: FAILED, see $(BUILD)/$@.log"; exit 1; }
	@echo "$@: passed, $(summary)"

$(COARSE_RUNS): coarse_lanes.m
	$(call verify,$<)
	@test "$$(cat $(BUILD)/$@.status)" = 0 && grep -q "No error found" $(BUILD)/$@.log \
	  || { tail -n 80 $(BUILD)/$@.log; echo "$@: FAILED, see $(BUILD)/$@.log"; exit 1; }
	@echo "$@: passed, $(summary)"

# The planted fault drops the result register from forwarding. The run must
# stop on the stale operand, and a time-out or any other stop is a failure.
tile_fault: tile_lanes.m
	$(call verify,$<)
	@test "$$(cat $(BUILD)/$@.status)" = 1 && grep -q "update combined with a stale cell" $(BUILD)/$@.log \
	  || { tail -n 80 $(BUILD)/$@.log; echo "$@: FAILED, planted fault not caught"; exit 1; }
	@echo "$@: passed, planted fault caught after $(summary)"

clean:
	rm -rf $(BUILD)
