# ============================================================================
# detail_route.tcl : fill, detailed routing and antenna repair
# ============================================================================
source flow/common.tcl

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
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt \
  -droute_end_iter $droute_end_iteration -verbose 1

# Diodes added here change the fill, so any repair is followed by a new
# round of routing.
for { set round 1 } { $round <= $antenna_iterations } { incr round } {
  if { [check_antennas] == 0 } {
    break
  }
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  detailed_placement
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $build_dir/reports/8_route_drc.rpt \
    -droute_end_iter $droute_end_iteration -verbose 1
}
check_antennas -report_file $build_dir/reports/8_antenna.rpt
check_supplies route

save_checkpoint 8_route
