# ============================================================================
# place.tcl : repair, detailed placement and placed timing
# ============================================================================
source flow/common.tcl

load_checkpoint $build_dir/4_gpl.odb {slow fast}
set_dont_use $dont_use_cells

# ------------------------------------------------------------------ Repair
# A buffer at every port, so that no port meets logic directly
buffer_ports
estimate_parasitics -placement
if { $place_macro_output_masters != {} } {
  buffer_macro_outputs $place_macro_output_masters $place_macro_output_margin place_macro_out
  estimate_parasitics -placement
}
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100

# ------------------------------------------------------------------ Legalize
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros

check_supplies place

# ------------------------------------------------------------------ Timing
estimate_parasitics -placement
report_timing_summary 5_place
save_checkpoint 5_place
