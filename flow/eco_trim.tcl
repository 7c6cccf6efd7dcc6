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
set trim_skew_cost_ns     0.12
set trim_skew_rounds      2
set trim_gate_delay_cell  sg13g2_buf_4
set trim_gate_delay_ns    0.10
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
# macro, one round at a time, while the offset stays within half its window
# above its target, since the moves take about 0.04 ns off it again.  This is
# measured before any edit, on sign-off's extraction.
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
    if { $buffers == {} || $offset + [mean_of $savings] > $target + $window / 2.0 } {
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
# Tree buffers go up a size first.  Behind a clock gate, which the kit has in
# one size only, the buffer that sees the slow edge goes down a size, since
# most of the gate's load is that buffer's input.  On sign-off's extraction
# of the derivative's second round, a crossbar queue gate drove 156.1 ps into
# its sg13g2_buf_16 and 106.7 ps into a sg13g2_buf_8, whose loads then saw
# 80.0 ps; moved beside the gate instead, the buffer was legalized 41 um away
# and saw 163.4 ps in the final clock check (run 64).  The smaller buffer
# stays only where its own loads keep their edges within the limit.  Where the driver is at
# the largest size, or the smaller buffer still sees a slow edge, the buffer
# is moved beside its driver, so that the driver's wire becomes the buffer's
# (152.2 ps at the SRAM branch's delay chain, run 58).
upsize_clock_drivers $trim_clock_slew_ns

proc input_slew { iterm } {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}

proc load_slew { inst } {
  set worst 0.0
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set worst [expr {max($worst, [input_slew $iterm])}]
    }
  }
  return $worst
}

set downsized 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [driver_of $net]
  if { $driver == "NULL" || ![string match sg13g2_*lgcp_* [[$driver getMaster] getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal]
         || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive] || $drive <= 4 } {
      continue
    }
    set before_ps [expr {[input_slew $iterm] * 1000.0}]
    if { $before_ps <= $trim_clock_slew_ns * 1000.0 } {
      continue
    }
    set master [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$drive / 2}]]
    if { [load_slew $inst] > $trim_clock_slew_ns } {
      $inst swapMaster $master
      continue
    }
    utl::info FLW 128 [format "%s behind %s to sg13g2_buf_%d, slew %.1f to %.1f ps" [$inst getName] \
      [$driver getName] [expr {$drive / 2}] $before_ps [expr {[input_slew $iterm] * 1000.0}]]
    incr downsized
  }
}
utl::info FLW 129 "$downsized clock tree buffers behind clock gates sized down"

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
# 0.51 ns (run 58), and the earliest registers sit below clock gates (stream
# ingest and crossbar queue entries).  A gate whose registers lead the latest
# by more than the target gets a buffer at its output, a round at a time,
# provided that none of its registers becomes the latest and each keeps the
# hold slack at its input and the setup slack at its output to give, the
# buffer's delay and 0.02 ns as in the ECO rounds' useful skew.  The stream
# ingest registers keep 0.197 to 0.228 ns of hold at their inputs (run 59).  Delay
# buffers on the leaves instead put 80 clock pins over 150 ps (262.4 ps) in
# the first trim of run 59.
proc register_arrivals {} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if { [dict exists $corners slow] } {
        dict set found $clock $pin [sta::time_sta_ui [dict get $corners slow]]
      }
    }
  }
  return $found
}

proc clock_gate_above { net } {
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_*lgcp_* $master] } {
      return $driver
    }
    if { ![string match sg13g2_buf_* $master] } {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

proc gives_skew { inst } {
  set input [sta::find_pin [$inst getName]/D]
  set output [sta::find_pin [$inst getName]/Q]
  return [expr {$input != "NULL" && $output != "NULL"
                && [get_property $input slack_min] >= $::trim_skew_cost_ns
                && [get_property $output slack_max] >= $::trim_skew_cost_ns}]
}

proc delay_early_gates { round } {
  set block [ord::get_db_block]
  set count 0
  set ungated 0
  dict for {clock pins} [register_arrivals] {
    set earliest [tcl::mathfunc::min {*}[dict values $pins]]
    set latest [tcl::mathfunc::max {*}[dict values $pins]]
    utl::info FLW 122 [format "round %d, %s: registers %.3f to %.3f ns" $round $clock $earliest $latest]
    set gates [dict create]
    dict for {pin time} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set gate [clock_gate_above [$iterm getNet]]
      if { $gate == "NULL" } {
        if { $time < $latest - $::trim_skew_ns } {
          incr ungated
        }
        continue
      }
      dict lappend gates [$gate getName] [list [$iterm getInst] $time]
    }
    dict for {gate_name members} $gates {
      set times [lmap member $members { lindex $member 1 }]
      if { [tcl::mathfunc::min {*}$times] >= $latest - $::trim_skew_ns
           || [tcl::mathfunc::max {*}$times] + $::trim_gate_delay_ns > $latest } {
        continue
      }
      if { [lsearch -exact [lmap member $members { gives_skew [lindex $member 0] }] 0] >= 0 } {
        continue
      }
      set gate [$block findInst $gate_name]
      set output [[output_iterm $gate] getNet]
      set delayed [odb::dbNet_create $block trim_gate_net_${round}_$count]
      $delayed setSigType CLOCK
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $delayed
        }
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trim_gate_delay_cell] trim_gate_${round}_$count]
      [$buffer findITerm A] connect $output
      [$buffer findITerm X] connect $delayed
      lassign [$gate getLocation] x y
      $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 123 "round $round: $count clock gates delayed, $ungated early registers below no gate"
  return $count
}

for { set round 1 } { $round <= $trim_skew_rounds } { incr round } {
  if { [delay_early_gates $round] == 0 } {
    break
  }
}
dict for {clock pins} [register_arrivals] {
  utl::info FLW 122 [format "after the rounds, %s: registers %.3f to %.3f ns" $clock \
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
  set gates {}
  set buffers {}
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
      set line [format "%s (%s), %.0f um at %.2f ns" $name $master $wire $slew]
      if { $is_buffer && $wire > $::trim_buffer_wire_um && $drive < 16 } {
        lappend buffers [list $cell sg13g2_${family}_[expr {$drive * 2}] $line]
      } elseif { !$is_buffer && $wire > $::trim_gate_wire_um } {
        lappend gates [list $pin $line]
      }
    }
  }

  # Edits only once every path has been read, since they free the paths
  set count 0
  foreach entry $gates {
    lassign $entry pin line
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $::trim_gate_buffer -net [get_nets -of_objects $pin] \
      -buffer_name trim_slow_${round}_$count -net_name trim_slow_net_${round}_$count \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    utl::info FLW 124 "round $round: $line, buffered"
    incr count
  }
  foreach entry $buffers {
    lassign $entry cell larger line
    replace_cell $cell $larger
    utl::info FLW 125 "round $round: $line, sized to $larger"
  }
  utl::info FLW 126 "round $round: $count slow gates buffered, [llength $buffers] buffers sized up"
  return [expr {$count + [llength $buffers]}]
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
