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

# The kit has a single drive of most three- and four-input gates, so sizing
# leaves a slow edge where one of them drives a long wire.  On each failing
# path, a buffer beside such a gate takes its wire, and sizing follows.  A
# short net is left alone, since there the buffer costs more than it saves.
proc buffer_slow_drivers { round } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set paths [find_timing_paths -path_delay max -group_path_count $::eco_buffer_paths \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set cell [get_cells -of_objects $pin]
      if { $slew < $::eco_buffer_slew_ns
           || [lsearch -glob $::eco_buffer_skip [get_property $cell ref_name]] >= 0 } {
        continue
      }
      set net [get_nets -of_objects $pin]
      set box [[sta::sta_to_db_net $net] getTermBBox]
      if { [$box dx] + [$box dy] < $::eco_buffer_wire_um * $dbu } {
        continue
      }
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      insert_buffer -buffer_cell $::eco_buffer_cell -net $net \
        -buffer_name eco_slow_${round}_$count -net_name eco_slow_net_${round}_$count \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
    }
  }
  utl::info FLW 91 "round $round: $count slow drivers buffered"
  return $count
}

for { set round 1 } { $round <= $eco_buffer_rounds } { incr round } {
  if { [buffer_slow_drivers $round] == 0 } {
    break
  }
  repair_timing -setup -sequence $eco_setup_moves -setup_margin $eco_setup_margin_ns \
    -repair_tns 100 -skip_last_gasp -max_passes $eco_max_passes
}
report_timing_summary 8_eco_buffered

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
