# ============================================================================
# collision.mk : bank collision check of both levels, and its bad input
# ============================================================================

COLLISION_DIR          ?= build/sims/collision
COLLISION_TILE_NETLIST ?= build/grid_tile/synth.v
COLLISION_TOP_NETLIST  ?= build/grid_fuser/synth.v

.PHONY: collision-rtl collision-netlist check-cases-collision

collision-rtl:
	@mkdir -p $(COLLISION_DIR)
	tests/collision/run.sh -o $(COLLISION_DIR)/rtl_tile | tee $(COLLISION_DIR)/rtl_tile.log
	tests/collision/run.sh -l grid_fuser -o $(COLLISION_DIR)/rtl_top | tee $(COLLISION_DIR)/rtl_top.log

# Any netlists of the levels, for example the routed ones in final.v
collision-netlist:
	@mkdir -p $(COLLISION_DIR)
	tests/collision/run.sh -n $(COLLISION_TILE_NETLIST) -o $(COLLISION_DIR)/netlist_tile \
	  | tee $(COLLISION_DIR)/netlist_tile.log
	tests/collision/run.sh -l grid_fuser -n $(COLLISION_TOP_NETLIST) -n $(COLLISION_TILE_NETLIST) \
	  -o $(COLLISION_DIR)/netlist_top | tee $(COLLISION_DIR)/netlist_top.log

# The patch goes into a copy, never into rtl/ itself
check-cases-collision:
	rm -rf $(COLLISION_DIR)/case
	@mkdir -p $(COLLISION_DIR)/case
	cp -r rtl $(COLLISION_DIR)/case/rtl
	patch -s -p1 -d $(COLLISION_DIR)/case < tests/cases/sram_collision/no_query_hold.patch
	! tests/collision/run.sh -r $(COLLISION_DIR)/case/rtl -o $(COLLISION_DIR)/case/work -t "test=hold +seed=2" \
	  > $(COLLISION_DIR)/case.log
	grep -q "^FAIL  hold .*BENCH FAIL collision at .*u_macro.u_collision_check: port A read and port B write" \
	  $(COLLISION_DIR)/case.log
	@echo "check-cases-collision: the read beside a same-word write was found"
