# ============================================================================
# final.tcl : final database, netlist and DEF
# ============================================================================
source flow/common.tcl

set ::clock_tree_built 1
load_checkpoint $build_dir/$::env(ECO_LAST).odb {slow fast}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ Checks
check_placement -verbose
check_macros
check_supplies final
check_antennas -report_file $build_dir/reports/9_antenna.rpt

# ------------------------------------------------------------------ Outputs
# The netlist leaves out fill and the power-only cells, which have no
# function and no Liberty arcs.
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_SPACER" } {
    lappend physical_only [$master getName]
  }
}
save_checkpoint final
write_def $build_dir/final.def
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/final.v

# ------------------------------------------------------------------ Timing
# Parasitics here are the flow's own extraction, for the run record.  Sign-off
# extracts its own at each corner.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_timing_summary 9_final
