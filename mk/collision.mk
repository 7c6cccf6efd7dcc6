# ============================================================================
# collision.mk : bank collision check on the tile, and its bad input
# ============================================================================

COLLISION_DIR     ?= build/sims/collision
COLLISION_NETLIST ?= build/grid_tile/synth.v

.PHONY: collision-rtl collision-netlist check-cases-collision

collision-rtl:
	@mkdir -p $(COLLISION_DIR)
	tests/collision/run.sh -o $(COLLISION_DIR)/rtl | tee $(COLLISION_DIR)/rtl.log

# Any tile netlist, for example COLLISION_NETLIST=build/grid_tile/final.v
collision-netlist:
	@mkdir -p $(COLLISION_DIR)
	tests/collision/run.sh -n $(COLLISION_NETLIST) -o $(COLLISION_DIR)/netlist | tee $(COLLISION_DIR)/netlist.log

# The patch goes into a copy, never into rtl/ itself
check-cases-collision:
	rm -rf $(COLLISION_DIR)/case
	@mkdir -p $(COLLISION_DIR)/case
	cp -r rtl $(COLLISION_DIR)/case/rtl
	patch -s -p1 -d $(COLLISION_DIR)/case < tests/cases/sram_collision/no_query_hold.patch
	! tests/collision/run.sh -r $(COLLISION_DIR)/case/rtl -o $(COLLISION_DIR)/case/work -t hold \
	  > $(COLLISION_DIR)/case.log
	grep -q "^FAIL  hold .*BENCH FAIL collision at .*u_macro.u_collision_check: port A read and port B write" \
	  $(COLLISION_DIR)/case.log
	@echo "check-cases-collision: the read beside a same-word write was found"
