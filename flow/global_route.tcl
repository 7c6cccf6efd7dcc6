# ============================================================================
# global_route.tcl : global routing, repair after routing and antennas
# ============================================================================
source flow/common.tcl

set ::clock_tree_built 1
load_checkpoint $build_dir/6_cts.odb {slow fast}
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ Diodes
if { [protect_block_inputs] > 0 } {
  detailed_placement
  global_connect
}

# ------------------------------------------------------------------ Route
# Metal2 and Metal3 carry most pin access, so their capacity is cut hardest
# to keep the detailed router out of crowded regions.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/7_congestion.rpt \
  -congestion_iterations 50 -verbose

# ------------------------------------------------------------------ Repair
if { $grt_repair } {
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
  repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin_ns -allow_setup_violations
  detailed_placement
  global_connect
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_repair.rpt
}

# ------------------------------------------------------------------ Antennas
repair_antennas $antenna_diode -iterations $antenna_iterations \
  -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $build_dir/reports/7_antenna.rpt

# ------------------------------------------------------------------ Timing
estimate_parasitics -global_routing
report_timing_summary 7_grt
save_checkpoint 7_grt
