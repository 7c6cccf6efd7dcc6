# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================
source flow/common.tcl

set ::clock_tree_built 1
load_checkpoint $build_dir/8_route.odb {slow fast}
read_wire_rc {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------ Parasitics
# The global router follows every change for the incremental route at the
# end, so it is run first on the whole design.  Without it, the resizer's
# moves crash (signal 11).  The resizer itself estimates a changed net from
# its placement, because the routes rebuilt here from a routed database miss
# pins on some nets (RSZ-0074).
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 \
  -congestion_report_file $build_dir/reports/8_eco_congestion.rpt
global_route -start_incremental
estimate_parasitics -placement

# Every unchanged net keeps the wires that sign-off extracted from this same
# database, one file for each corner, so the repair starts from sign-off's
# slack.
read_spef -corner slow $build_dir/8_route_slow.spef
read_spef -corner fast $build_dir/8_route_fast.spef
report_timing_summary 8_eco_before

# ------------------------------------------------------------------ Repair
proc instance_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net == "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [instance_state $inst]
  }
  return $snapshot
}

set before [placement_snapshot]

# Slew and capacitance come first, on the extracted loads.  Setup is then
# repaired by sizing and pin swaps, which keep the placement of the design.
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -sequence $eco_setup_moves -setup_margin $eco_setup_margin_ns \
  -repair_tns 100 -skip_last_gasp -max_passes $eco_max_passes
repair_timing -hold -hold_margin $eco_hold_margin_ns -allow_setup_violations
report_timing_summary 8_eco_repaired
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------ Wires
# Every net on a new, resized, moved or swapped instance loses its wires and
# is routed again.  The rest keep theirs.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [instance_state $inst]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 90 "[dict size $touched] nets lose their wires"

global_route -end_incremental -congestion_report_file $build_dir/reports/8_eco_congestion.rpt

# ------------------------------------------------------------------ Route
filler_placement $filler_cells
global_connect
check_placement -verbose
route_with_antenna_repair 8_eco
check_supplies eco

save_checkpoint 8_eco
