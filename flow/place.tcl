# ============================================================================
# place.tcl : repair, detailed placement and placed timing
# ============================================================================
source flow/common.tcl

load_checkpoint $build_dir/4_gpl.odb {slow fast}
set_dont_use $dont_use_cells

# ------------------------------------------------------------------ Repair
estimate_parasitics -placement
repair_design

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
