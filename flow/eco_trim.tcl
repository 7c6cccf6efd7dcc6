# ============================================================================
# eco_trim.tcl : last repairs of a routed top on sign-off's extraction
# ============================================================================
source flow/common.tcl
set_thread_count $route_threads

set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)
load_checkpoint $build_dir/$eco_from.odb {slow fast}
read_wire_rc {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ Limits
# The ECO rounds judge a net that they have changed by its placement
# estimate, which gave 0.19 fF/um where sign-off extracted 0.40 fF/um on the
# derivative (run 58).  This stage therefore makes only edits whose gain does
# not rest on such an estimate, and it runs no setup repair.
set trim_setup_window_ns  0.15
set trim_gate_slew_ns     0.50
set trim_gate_wire_um     40
set trim_gate_buffer      sg13g2_buf_8
set trim_driver_rounds    3
set trim_driver_paths     500
set trim_endpoint_paths   5
set trim_buffer_slew_ns   0.30
set trim_buffer_wire_um   200
set trim_clock_slew_ns    0.140
set trim_skew_ns          0.46
set trim_skew_cost_ns     0.20
set trim_skew_rounds      3
set trim_balance_small    sg13g2_buf_2
set trim_balance_large    sg13g2_buf_4
set trim_balance_fanout   6

# ------------------------------------------------------------------ Netlist
proc instance_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net == "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

read_spef -corner slow $build_dir/${eco_from}_slow.spef
read_spef -corner fast $build_dir/${eco_from}_fast.spef

# ------------------------------------------------------------------ Clock slew
# Tree buffers go up a size first.  Where the driver is already at the
# largest size, or is a clock gate, which the kit has in one size only, the
# buffer that sees the slow edge is moved beside its driver, so that the
# driver's wire becomes the buffer's (152.2 ps at the SRAM branch's delay
# chain and 151.1 ps behind a crossbar queue gate, run 58).
upsize_clock_drivers $trim_clock_slew_ns

set moved 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] } {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if { [get_property $pin slew_max] <= $trim_clock_slew_ns } {
      continue
    }
    lassign [$driver getLocation] x y
    $inst setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    utl::info FLW 120 [format "%s moved beside %s, slew %.1f ps" [$inst getName] [$driver getName] \
      [expr {[get_property $pin slew_max] * 1000.0}]]
    incr moved
  }
}
utl::info FLW 121 "$moved clock tree buffers moved beside their drivers"

read_constraints $::env(SDC_FILE)

# ------------------------------------------------------------------ Parasitics
# As in the ECO rounds, the global router runs first so that the resizer's
# edits can be routed incrementally at the end.
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 \
  -congestion_report_file $build_dir/reports/${eco_to}_congestion.rpt
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $build_dir/${eco_from}_slow.spef
read_spef -corner fast $build_dir/${eco_from}_fast.spef
report_timing_summary ${eco_to}_before

# ------------------------------------------------------------------ Register skew
# Routing spread the registers' arrivals from 0.30 ns at the tree stage to
# 0.51 ns (run 58).  Each register that leads the latest by more than the
# target gets a delay buffer on its leaf, a round at a time, provided its own
# input has the hold slack and its output the setup slack to give.  Taking
# registers off a leaf also speeds up its driver, so a round can move them by
# less than the buffer's own delay.
proc register_arrivals {} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if { [dict exists $corners slow] } {
        dict set found $clock [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
      }
    }
  }
  return $found
}

proc delay_early_registers { round } {
  set groups [dict create]
  set kept 0
  dict for {clock pins} [register_arrivals] {
    set latest [tcl::mathfunc::max {*}[dict values $pins]]
    set earliest [tcl::mathfunc::min {*}[dict values $pins]]
    utl::info FLW 122 [format "round %d, %s: registers %.3f to %.3f ns" $round $clock $earliest $latest]
    dict for {name time} $pins {
      if { $time >= $latest - $::trim_skew_ns } {
        continue
      }
      set inst [file dirname $name]
      set input [get_pins -quiet $inst/D]
      set output [get_pins -quiet $inst/Q]
      if { $input == "" || $output == ""
           || [get_property $input slack_min] < $::trim_skew_cost_ns
           || [get_property $output slack_max] < $::trim_skew_cost_ns } {
        incr kept
        continue
      }
      set clock_pin [get_pins $name]
      dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
  }

  set count 0
  dict for {net pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {double($x) / [llength $pins] / $::dbu}]
    set y [expr {double($y) / [llength $pins] / $::dbu}]
    set cell [expr {[llength $pins] > $::trim_balance_fanout ? $::trim_balance_large : $::trim_balance_small}]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -buffer_name trim_balance_${round}_$count -net_name trim_balance_net_${round}_$count \
      -location [list $x $y]
    incr count
  }
  utl::info FLW 123 "round $round: [llength [concat {*}[dict values $groups]]] early registers delayed on $count leaves, $kept left for their slack"
  return $count
}

for { set round 1 } { $round <= $trim_skew_rounds } { incr round } {
  if { [delay_early_registers $round] == 0 } {
    break
  }
}
dict for {clock pins} [register_arrivals] {
  utl::info FLW 122 [format "after the rounds, %s: registers %.3f to %.3f ns" $clock \
    [tcl::mathfunc::min {*}[dict values $pins]] [tcl::mathfunc::max {*}[dict values $pins]]]
}

# ------------------------------------------------------------------ Slow drivers
# On every path within the window, a gate that the kit has in one size and
# that drives a long wire with a slow edge gets a buffer beside it (a
# sg13g2_nand3_1 driving 199 um at 1.27 ns, run 58), and a small buffer on a
# long wire goes up a size.  Both gains come from the gate's own load, which
# sign-off's extraction gives here.  A cell is taken once.  Each round looks
# at the paths again, because a path behind the worst one at an endpoint
# shows only once that one is mended (-0.049 ns at a crossbar lane register
# after the first trim of run 59).  Tile outputs are left to the ECO rounds'
# sizing for span, because a buffer there would take the whole route.
proc trim_slow_drivers { round } {
  set buffered 0
  set sized 0
  set paths [find_timing_paths -path_delay max -group_path_count $::trim_driver_paths \
               -endpoint_path_count $::trim_endpoint_paths -slack_max $::trim_setup_window_ns]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell == "" || [get_property $pin direction] != "output" } {
        continue
      }
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set is_buffer [regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> family drive]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if { [dict exists $::trim_seen $name] || ![string match sg13g2_* $master]
           || $slew <= ($is_buffer ? $::trim_buffer_slew_ns : $::trim_gate_slew_ns) } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net == "" || [[sta::sta_to_db_net $net] getSigType] == "CLOCK" } {
        continue
      }
      set box [[sta::sta_to_db_net $net] getTermBBox]
      set wire [expr {double([$box dx] + [$box dy]) / $::dbu}]
      dict set ::trim_seen $name 1
      if { $is_buffer } {
        if { $wire > $::trim_buffer_wire_um && $drive < 16 } {
          set larger sg13g2_${family}_[expr {$drive * 2}]
          replace_cell $cell $larger
          utl::info FLW 125 [format "round %d: %s sized to %s, %.0f um at %.2f ns" $round $name $larger $wire $slew]
          incr sized
        }
      } elseif { $wire > $::trim_gate_wire_um } {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $::trim_gate_buffer -net $net \
          -buffer_name trim_slow_${round}_$buffered -net_name trim_slow_net_${round}_$buffered \
          -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
        utl::info FLW 124 [format "round %d: %s (%s) buffered, %.0f um at %.2f ns" $round $name $master $wire $slew]
        incr buffered
      }
    }
  }
  utl::info FLW 126 "round $round: $buffered slow gates buffered, $sized buffers sized up"
  return [expr {$buffered + $sized}]
}

set trim_seen [dict create]
for { set round 1 } { $round <= $trim_driver_rounds } { incr round } {
  if { [trim_slow_drivers $round] == 0 } {
    break
  }
}
report_timing_summary ${eco_to}_buffered

# ------------------------------------------------------------------ Hold
repair_timing -hold -hold_margin $eco_hold_margin_ns -setup_margin $eco_setup_margin_ns
repair_timing -hold -hold_margin $eco_hold_margin_ns -allow_setup_violations
report_timing_summary ${eco_to}_repaired
protect_block_inputs

# ------------------------------------------------------------------ Placement
# Only new, resized and moved cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name]
       && [dict get $before $name] == [instance_state $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------ Wires
# A changed cell's nets are routed again.  On a cell whose master and place
# stayed, only the nets whose pins changed are.
set touched [dict create]
proc touch_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set ::touched $name $net
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [instance_state $inst]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  if { [dict exists $before $name] && [lrange [dict get $before $name] 0 1] == [lrange $now 0 1] } {
    foreach old [lindex [dict get $before $name] 2] new [lindex $now 2] {
      if { $old != $new } {
        touch_net $old
        touch_net $new
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      touch_net [$net getName]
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

global_route -end_incremental -congestion_report_file $build_dir/reports/${eco_to}_congestion.rpt

# ------------------------------------------------------------------ Route
filler_placement $filler_cells
global_connect
check_placement -verbose
if { [dict size $touched] > 0 } {
  route_with_antenna_repair $eco_to
}
check_supplies $eco_to

save_checkpoint $eco_to
