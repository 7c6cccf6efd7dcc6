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
set trim_branches         {sram}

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

# ------------------------------------------------------------------ SRAM branch
# Moving tree buffers off the root's wire below speeds the register trees
# more than the SRAM branch (SRAM offset 0.391 to 0.355 ns in the first trim
# of run 59).  A branch that trails its target by more than the tolerance
# here therefore loses the buffers that the ECO rounds put in front of each
# macro, one round at a time, while the offset stays within tolerance above
# its target.  This is measured before any edit, on sign-off's extraction.
proc branch_pins { masters pins } {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ni $masters } {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        dict lappend groups [$inst getName] $iterm
      }
    }
  }
  return $groups
}

proc branch_offset { groups } {
  return [expr {[mean_clock_arrival clk_map slow] - [mean_of [pin_arrivals [concat {*}[dict values $groups]]]]}]
}

proc remove_buffer { buffer } {
  set input [[$buffer findITerm A] getNet]
  set output [[output_iterm $buffer] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

foreach {branch masters pins target window} $cts_early_branches {
  if { $branch ni $trim_branches } {
    continue
  }
  set target [branch_target $target]
  set groups [branch_pins $masters $pins]
  set offset [branch_offset $groups]
  set removed 0
  while { $offset < $target - $cts_offset_tolerance_ns } {
    set buffers {}
    set savings {}
    dict for {macro iterms} $groups {
      set driver [driver_of [[lindex $iterms 0] getNet]]
      if { $driver == "NULL" || ![string match *_eco*_clk_* [$driver getName]] } {
        set buffers {}
        break
      }
      lappend buffers $driver
      lappend savings [expr {[mean_of [pin_arrivals $iterms]] - [mean_of [pin_arrivals [list [$driver findITerm A]]]]}]
    }
    if { $buffers == {} || $offset + [mean_of $savings] > $target + $cts_offset_tolerance_ns } {
      break
    }
    foreach buffer $buffers {
      remove_buffer $buffer
      incr removed
    }
    set offset [branch_offset $groups]
  }
  utl::info FLW 127 [format "%s: %d branch buffers removed, offset %.3f ns, target %.3f ns" $branch $removed $offset $target]
}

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

# ------------------------------------------------------------------ Register skew
# Routing spread the registers' arrivals from 0.30 ns at the tree stage to
# 0.51 ns (run 58), and the latest registers are those that the tree stage
# found early at its estimate and put behind balance buffers.  A balance
# buffer with a register later than the earliest by more than the target is
# taken out, so that its registers hang on the net before it, provided every
# one of them keeps the setup slack at its input and the hold slack at its
# output to give.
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

proc gives_skew { inst } {
  set input [sta::find_pin [$inst getName]/D]
  set output [sta::find_pin [$inst getName]/Q]
  return [expr {$input != "NULL" && $output != "NULL"
                && [get_property $input slack_max] >= $::trim_skew_cost_ns
                && [get_property $output slack_min] >= $::trim_skew_cost_ns}]
}

set bypassed 0
set kept 0
dict for {clock pins} [register_arrivals] {
  set earliest [tcl::mathfunc::min {*}[dict values $pins]]
  set latest [tcl::mathfunc::max {*}[dict values $pins]]
  utl::info FLW 122 [format "%s: registers %.3f to %.3f ns" $clock $earliest $latest]
  set drivers [dict create]
  dict for {name time} $pins {
    if { $time <= $earliest + $trim_skew_ns } {
      continue
    }
    set driver [driver_of [[sta::sta_to_db_pin [get_pins $name]] getNet]]
    if { $driver != "NULL" && [regexp {_balance\d+$} [$driver getName]] } {
      dict set drivers [$driver getName] $driver
    }
  }
  dict for {name driver} $drivers {
    set loads {}
    foreach iterm [[[output_iterm $driver] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [lsearch -exact [lmap inst $loads { gives_skew $inst }] 0] >= 0 } {
      incr kept
      continue
    }
    remove_buffer $driver
    incr bypassed
  }
}
utl::info FLW 123 "$bypassed balance buffers taken out for late registers, $kept kept for their slack"
dict for {clock pins} [register_arrivals] {
  utl::info FLW 122 [format "after, %s: registers %.3f to %.3f ns" $clock \
    [tcl::mathfunc::min {*}[dict values $pins]] [tcl::mathfunc::max {*}[dict values $pins]]]
}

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
