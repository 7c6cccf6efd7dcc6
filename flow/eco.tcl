# ============================================================================
# eco.tcl : timing repair on the routed database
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

# ------------------------------------------------------------------ Netlist
# Every instance is recorded first, so that the nets of each new, resized,
# moved or swapped one are routed again at the end.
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

# Diodes that the routed database lacks at hardened block inputs
protect_block_inputs

# A route into or out of a hardened block, over the blocks in between, can
# come out longer when it is routed again, and the resizer sizes its driver
# only to the load that it sees.  Buffers and inverters on such nets are
# therefore sized for the longest route per micron of span (0.76 pF on
# 1,150 um at the top of run 13, 0.63 pF out of u_tile0 in run 20).
proc reaches_block { net } {
  foreach iterm [$net getITerms] {
    if { [lsearch -exact $::protected_blocks [[[$iterm getInst] getMaster] getName]] >= 0 } {
      return 1
    }
  }
  return 0
}

proc size_for_span {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family drive] } {
      continue
    }
    # A buffer on a tile output counts too, since it carries the route on.
    set touches 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && $net != "NULL" && [reaches_block $net] } {
        set touches 1
      }
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getIoType] != "OUTPUT" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || !($touches || [reaches_block $net]) } {
        continue
      }
      set box [$net getTermBBox]
      set span [expr {double([$box dx] + [$box dy]) / $dbu}]
      set load [expr {$span * $::eco_wire_cap_ff_per_um / (1.0 - $::cap_margin_pct / 100.0)}]
      set size $drive
      while { $::eco_drive_cap_ff * $size < $load && $size < 16 } {
        set size [expr {$size * 2}]
      }
      if { $size > $drive } {
        $inst swapMaster [[ord::get_db] findMaster ${family}_$size]
        incr count
      }
    }
  }
  utl::info FLW 94 "$count buffers and inverters sized for their span"
}
size_for_span

read_spef -corner slow $build_dir/${eco_from}_slow.spef
read_spef -corner fast $build_dir/${eco_from}_fast.spef
if { $eco_clock_slew_ns != "" } {
  upsize_clock_drivers $eco_clock_slew_ns
}

# ------------------------------------------------------------------ Clock structure
# Nets that lose a load here keep a stub of their old route, so they are
# routed again with the touched ones.
set rerouted_nets {}

# The tree stage can leave repeaters that drive nothing where it rebuilt a
# branch (wire31308 and the two before it, top of run 20).
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set count 0
  while { 1 } {
    set dead {}
    foreach inst [$block getInsts] {
      if { ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]] } {
        continue
      }
      set net [[output_iterm $inst] getNet]
      if { $net == "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0) } {
        lappend dead $inst
      }
    }
    if { $dead == {} } {
      break
    }
    foreach inst $dead {
      set output [[output_iterm $inst] getNet]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if { $output != "NULL" } {
        odb::dbNet_destroy $output
      }
      if { $input != "NULL" } {
        lappend ::rerouted_nets [$input getName]
      }
      incr count
    }
  }
  utl::info FLW 96 "$count buffers without loads removed"
}
remove_dead_buffers

if { $eco_clock_slew_ns != "" } {
  buffer_clock_ports
}

foreach {branch masters pins target window} $cts_early_branches {
  if { $branch in $eco_channel_branches } {
    lay_branch_in_channels $branch $masters $pins
  }
}

# A branch can also come out late once its own new wires are routed (tile
# offset 1.590 ns against 1.787 ns, run 25).  A branch that trails by more
# than its window loses the buffers that earlier rounds put in front of each
# macro, one at a time, while the offset stays within tolerance of its target.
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

proc trim_late_branch { branch masters pins target window } {
  set groups [branch_pins $masters $pins]
  set offset [branch_offset $groups]
  if { $offset >= $target - $window } {
    return
  }
  set removed 0
  while { $offset < $target - $::cts_offset_tolerance_ns } {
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
    if { $buffers == {} || $offset + [mean_of $savings] > $target + $::cts_offset_tolerance_ns } {
      break
    }
    foreach buffer $buffers {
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
      lappend ::rerouted_nets [$input getName]
      incr removed
    }
    set offset [branch_offset $groups]
  }
  utl::info FLW 106 [format "%s: %d branch buffers removed, offset %.3f ns, target %.3f ns" $branch $removed $offset $target]
}

foreach {branch masters pins target window} $cts_early_branches {
  trim_late_branch $branch $masters $pins [branch_target $target] $window
}

# The port budgets count from the registers' mean clock arrival, which the
# clock edits above move, so the constraints are read again on the new tree.
read_constraints $::env(SDC_FILE)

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
  -congestion_report_file $build_dir/reports/${eco_to}_congestion.rpt
global_route -start_incremental
estimate_parasitics -placement

# Every unchanged net keeps the wires that sign-off extracted from this same
# database, one file for each corner, so the repair starts from sign-off's
# slack.
read_spef -corner slow $build_dir/${eco_from}_slow.spef
read_spef -corner fast $build_dir/${eco_from}_fast.spef
report_timing_summary ${eco_to}_before

# ------------------------------------------------------------------ Clock branches
# Routing slows the register trees more than the short early branches (SRAM
# offset 0.506 ns after the tree and 0.747 ns routed, top of run 13).  A
# branch that leads by more than its window gets one buffer more in front of
# each macro's clock pins, a round at a time, until it is within tolerance.
set dbu [$block getDbUnitsPerMicron]
foreach {branch masters pins target window} $cts_early_branches {
  set target [branch_target $target]
  set groups [branch_pins $masters $pins]
  for { set round 0 } { $round <= $eco_branch_rounds } { incr round } {
    set offset [branch_offset $groups]
    utl::info FLW 95 [format "%s, round %d: offset %.3f ns, target %.3f ns" $branch $round $offset $target]
    set limit [expr {$round == 0 ? $window : $cts_offset_tolerance_ns}]
    if { $offset <= $target + $limit || $round == $eco_branch_rounds } {
      break
    }
    dict for {macro iterms} $groups {
      set loads {}
      set x 0
      set y 0
      foreach iterm $iterms {
        lappend loads [sta::find_pin $macro/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] ok px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set x [expr {double($x) / [llength $iterms] / $dbu}]
      set y [expr {double($y) / [llength $iterms] / $dbu}]
      set name [regsub -all {[^A-Za-z0-9_]} $macro _]_${eco_to}_clk_$round
      insert_buffer -buffer_cell $eco_branch_buffer -load_pins $loads \
        -buffer_name $name -net_name ${name}_net -location [list $x $y]
    }
  }
}

# ------------------------------------------------------------------ Macro outputs
# What routing left over the limit less the repair margin
if { $eco_macro_output_masters != {} } {
  buffer_macro_outputs $eco_macro_output_masters $cap_margin_pct eco_macro_out_${eco_to}
}

# ------------------------------------------------------------------ Repair
# Slew and capacitance come first, on the extracted loads.  Setup is then
# repaired by sizing and pin swaps, which keep the placement of the design.
repair_design -slew_margin $slew_margin_pct -cap_margin $eco_cap_margin_pct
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
      # At the driving pin, since a tile's origin lies up to 1.1 mm from its
      # outputs (run 25)
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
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
report_timing_summary ${eco_to}_buffered

# Useful skew.  The capture register of a path within the window, whose own
# paths have setup slack to give and whose input has hold slack to give, gets
# a clock buffer on its leaf.  Re-routing the repaired nets cost the tile
# about 0.1 ns at its bank write registers (runs 19 and 21), which the window
# covers.
proc skew_capture_clocks { round } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Register arrivals at the slow corner, each clock's earliest and latest,
  # so that no delayed register goes past the skew limit
  set arrivals [dict create]
  set earliest [dict create]
  set latest [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [dict get $corners slow]]
      dict set arrivals [get_full_name $pin] [list $clock $time]
      if { ![dict exists $earliest $clock] || $time < [dict get $earliest $clock] } {
        dict set earliest $clock $time
      }
      if { ![dict exists $latest $clock] || $time > [dict get $latest $clock] } {
        dict set latest $clock $time
      }
    }
  }
  set paths [find_timing_paths -path_delay max -group_path_count $::eco_buffer_paths \
    -endpoint_path_count 1 -slack_max $::eco_skew_window_ns]

  # Names first, since the pin queries below free the paths
  set ends {}
  foreach path $paths {
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    if { $start == "" } {
      continue
    }
    lappend ends [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  }

  set groups [dict create]
  set over_limit 0
  foreach end [lsort -unique $ends] {
    set clock_pin [get_pins -quiet $end/CLK]
    set output_pin [get_pins -quiet $end/Q]
    set input_pin [get_pins -quiet $end/D]
    if { $clock_pin == "" || $output_pin == "" || $input_pin == "" } {
      continue
    }
    set cost [expr {$::eco_skew_delay_ns + $::eco_skew_margin_ns}]
    if { [get_property $output_pin slack_max] < $cost || [get_property $input_pin slack_min] < $cost } {
      continue
    }
    set clock_pin_name [get_full_name $clock_pin]
    if { ![dict exists $arrivals $clock_pin_name] } {
      continue
    }
    lassign [dict get $arrivals $clock_pin_name] clock time
    set delayed [expr {$time + $::eco_skew_added_ns}]
    if { $delayed - [dict get $earliest $clock] > $::eco_skew_limit_ns } {
      incr over_limit
      continue
    }
    if { $delayed > [dict get $latest $clock] } {
      dict set latest $clock $delayed
    }
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend groups $net $clock_pin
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
    set x [expr {double($x) / [llength $pins] / $dbu}]
    set y [expr {double($y) / [llength $pins] / $dbu}]
    insert_buffer -buffer_cell $::eco_skew_cell -load_pins $pins \
      -buffer_name eco_skew_${round}_$count -net_name eco_skew_net_${round}_$count \
      -location [list $x $y]
    incr count
  }
  utl::info FLW 92 "round $round: [llength [concat {*}[dict values $groups]]] capture clocks delayed on $count leaves"
  utl::info FLW 95 "round $round: $over_limit capture clocks left alone for the skew limit"
  dict for {clock time} $latest {
    utl::info FLW 96 [format "round %d, %s: register arrivals %.3f to %.3f ns at most" \
      $round $clock [dict get $earliest $clock] $time]
  }
  return $count
}

for { set round 1 } { $round <= $eco_skew_rounds } { incr round } {
  if { [skew_capture_clocks $round] == 0 } {
    break
  }
  repair_timing -setup -sequence $eco_setup_moves -setup_margin $eco_setup_margin_ns \
    -repair_tns 100 -skip_last_gasp -max_passes $eco_max_passes
}
report_timing_summary ${eco_to}_skewed

# Hold delay goes first where setup can take it.  With setup violations
# allowed from the start, delay on a shared input net took the top's setup
# from +0.051 to -0.259 ns (run 13), so that pass only mends what is left.
repair_timing -hold -hold_margin $eco_hold_margin_ns -setup_margin $eco_setup_margin_ns
repair_timing -hold -hold_margin $eco_hold_margin_ns -allow_setup_violations
report_timing_summary ${eco_to}_repaired

# Repair can leave a diode on the far side of a new buffer, so the diodes are
# checked again.
protect_block_inputs

# Unchanged cells are locked while the new and resized ones are legalized, so
# that their nets keep sign-off's routes.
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
# Every net on a new, resized, moved or swapped instance loses its wires and
# is routed again.  On a cell that stayed as it was, only the nets whose pins
# changed do, so that a new clock buffer in front of a tile leaves the tile's
# other pins routed as sign-off extracted them.  The rest keep theirs.
proc touch_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set ::touched $name $net
  }
}

set touched [dict create]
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
foreach name $rerouted_nets {
  touch_net $name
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
# A round that changed no net keeps every route, and the detailed router is
# not run again (the tile's second round of run 43 took 613 s for no net).
filler_placement $filler_cells
global_connect
check_placement -verbose
if { [dict size $touched] > 0 } {
  route_with_antenna_repair $eco_to
}
check_supplies $eco_to

save_checkpoint $eco_to
