# ============================================================================
# detail_route.tcl : fill, detailed routing and antenna repair
# ============================================================================
source flow/common.tcl
set_thread_count $route_threads

set ::clock_tree_built 1
load_checkpoint $build_dir/7_grt.odb {slow fast}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ Fill
# Fill cells only: the kit's decap cells break Metal1 spacing beside some
# cells.  They go in before routing, so the router sees them.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------ Route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
route_with_antenna_repair 8_route
check_supplies route

save_checkpoint 8_route
