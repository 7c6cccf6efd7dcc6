# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================
source flow/common.tcl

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

# ------------------------------------------------------------------ Clock helpers
proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# ------------------------------------------------------------------ Clock slew
# A tree buffer whose loads see a slow edge in sign-off's extraction is taken
# up a size, since routing lengthened some branches after the tree (crossbar
# queue gates at 180 ps, top of run 20).  It is sized before the parasitics
# are estimated, because the estimator rejects later edits (EST-0104).
proc upsize_clock_drivers {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver [driver_of $net]
    if { $driver == "NULL" || ![regexp {^(sg13g2_buf)_(\d+)$} [[$driver getMaster] getName] -> family drive] || $drive >= 16 } {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if { $worst > $::eco_clock_slew_ns } {
      $driver swapMaster [[ord::get_db] findMaster ${family}_[expr {$drive * 2}]]
      incr count
    }
  }
  utl::info FLW 104 "$count clock tree buffers sized up for their slew"
}

read_spef -corner slow $build_dir/${eco_from}_slow.spef
read_spef -corner fast $build_dir/${eco_from}_fast.spef
if { $eco_clock_slew_ns != "" } {
  upsize_clock_drivers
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

# A clock port that feeds several branches carries their whole wire on the
# port's own driver (276.6 ps at clk_map, top of run 20).  A root buffer
# beside the port takes them.
proc buffer_clock_ports {} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $port]]
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { [llength $loads] < 2 } {
        continue
      }
      set name [get_full_name $port]_root
      set root_net [odb::dbNet_create $block ${name}_net]
      $root_net setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
      }
      set master [[ord::get_db] findMaster $::cts_root_buffer]
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $root_net

      # Inside the core, next to the pin
      set box [$bterm getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      utl::info FLW 97 "[get_full_name $port]: root buffer for [llength $loads] branches"
    }
  }
}
if { $eco_clock_slew_ns != "" } {
  buffer_clock_ports
}

# The tree stage buffers a branch to hardened blocks in straight lines, and
# repeaters that would stand on a block are legalized to its edge.  The tile
# branch of run 20 therefore ran 1,184 um around a tile on Metal3 to Metal5
# (834.7 ps).  Each such branch is laid again from its root, first along the
# root's channel to the row of the block's clock buffer, then along that row,
# with repeaters spaced evenly at most the branch wire length apart.
proc channel_points { from to } {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil(double($length) / $::cts_branch_wire_um / [[ord::get_db_block] getDbUnitsPerMicron])))}]
  set points {}
  for { set piece 1 } { $piece <= $pieces } { incr piece } {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $piece / $pieces}] [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]]
  }
  return $points
}

proc lay_branch_in_channels { branch masters pins } {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if { [string match *_${branch}_root [$inst getName]] } {
      lappend roots $inst
    }
  }
  if { [llength $roots] != 1 } {
    utl::error FLW 98 "$branch: [llength $roots] branch roots found, not 1"
  }
  set root [lindex $roots 0]

  # Leaves are the buffers beside the block pins, as the tree stage named them.
  set leaves {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $masters } {
      continue
    }
    set leaf [$block findInst [$inst getName]_clk_buf]
    if { $leaf == "NULL" } {
      utl::error FLW 99 "$branch: no clock buffer beside [$inst getName]"
    }
    lappend leaves $leaf
  }

  # Repeaters between root and leaves are taken out, with their nets.
  set between [dict create]
  foreach leaf $leaves {
    set driver [driver_of [[$leaf findITerm A] getNet]]
    while { $driver != $root } {
      if { $driver == "NULL" || [lsearch -exact $leaves $driver] >= 0 } {
        utl::error FLW 100 "$branch: [$leaf getName] is not fed from [$root getName]"
      }
      dict set between [$driver getName] $driver
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
  }
  # A branch that an earlier round laid is left as it is.
  set laid 1
  dict for {name inst} $between {
    if { ![string match [$root getName]_channel_* $name] } {
      set laid 0
    }
  }
  if { $laid } {
    utl::info FLW 105 "$branch: already laid along the channels"
    return
  }

  set old_nets [dict create]
  foreach inst [concat $root [dict values $between]] {
    set net [[output_iterm $inst] getNet]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && ![dict exists $between [$load getName]] && [lsearch -exact $leaves $load] < 0 } {
        utl::error FLW 101 "$branch: [$net getName] also drives [$load getName]"
      }
    }
    dict set old_nets [$net getName] $net
  }
  dict for {name inst} $between {
    odb::dbInst_destroy $inst
  }
  dict for {name net} $old_nets {
    odb::dbNet_destroy $net
  }

  # New repeaters, shared where two leaves' paths meet
  set master [[ord::get_db] findMaster $::cts_branch_buffer]
  set root_net [odb::dbNet_create $block [$root getName]_channel_net]
  $root_net setSigType CLOCK
  [output_iterm $root] connect $root_net
  lassign [$root getLocation] root_x root_y
  set outlines {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $masters } {
      lappend outlines [$inst getBBox]
    }
  }
  set repeaters [dict create]
  set count 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set corner [list $root_x $leaf_y]
    set points [concat [channel_points [list $root_x $root_y] $corner] \
                       [lrange [channel_points $corner [list $leaf_x $leaf_y]] 0 end-1]]
    set net $root_net
    foreach point $points {
      lassign $point x y
      foreach outline $outlines {
        if { $x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax] } {
          utl::error FLW 102 "$branch: a repeater at ($x, $y) would stand on a block"
        }
      }
      set key [join $point ,]
      if { ![dict exists $repeaters $key] } {
        set repeater [odb::dbInst_create $block $master [$root getName]_channel_$count]
        set output [odb::dbNet_create $block [$root getName]_channel_${count}_net]
        $output setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $output
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        dict set repeaters $key $output
        incr count
      }
      set net [dict get $repeaters $key]
    }
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
  }
  utl::info FLW 103 "$branch: [dict size $between] repeaters replaced by $count along the channels"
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
# The resizer counts a macro output over its capacitance limit on the routed
# database but buffers none (the coarse bank's A_DOUT[23] at 67.0 fF of
# 64 fF, sign-off of run 26).  Each output of a listed macro whose extracted
# load at the slow corner exceeds its Liberty limit less the repair margin
# gets a buffer just outside the macro's edge at that pin, which then drives
# the old wire.
proc liberty_cap_limits { lib } {
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle
  set limits [dict create]
  set group ""
  foreach line $lines {
    if { [regexp {^\s*(?:bus|pin)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name] } {
      set group $name
    } elseif { $group != "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit] } {
      dict set limits $group $limit
    }
  }
  return $limits
}

proc buffer_macro_outputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::find_scene slow]
  set scale [expr {1.0 - $::cap_margin_pct / 100.0}]
  set cell_limits [dict create]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set listed 0
    foreach pattern $::eco_macro_output_masters {
      if { [string match $pattern $master] } {
        set listed 1
      }
    }
    if { !$listed } {
      continue
    }
    if { ![dict exists $cell_limits $master] } {
      set corner [dict get $::corner_macros slow]
      set lib $::kit_dir/lib/${master}_$corner.lib
      if { ![file exists $lib] } {
        utl::error FLW 107 "no slow Liberty view for $master at $lib"
      }
      set limits [liberty_cap_limits $lib]
      if { [dict size $limits] == 0 } {
        utl::error FLW 108 "$lib gives no output capacitance limit"
      }
      dict set cell_limits $master $limits
    }
    set limits [dict get $cell_limits $master]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [[$iterm getMTerm] getName]
      set port [regsub {\[\d+\]$} $mterm ""]
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" || ![dict exists $limits $port] } {
        continue
      }
      set limit [expr {[dict get $limits $port] * 1e-12}]
      set pin [get_pins [$inst getName]/$mterm]
      set net [get_nets -of_objects $pin]
      set load [$net capacitance $scene max]
      if { $load <= $limit * $scale } {
        continue
      }
      # Outside the macro, on the side of the edge that holds the pin
      lassign [$iterm getAvgXY] found x y
      set step [expr {round($::eco_macro_output_gap_um * $dbu)}]
      if { $y - [$box yMin] < [$box yMax] - $y } {
        set y [expr {[$box yMin] - $step}]
      } else {
        set y [expr {[$box yMax] + $step}]
      }
      utl::info FLW 109 [format "%s/%s: %.1f fF against %.1f fF, buffered" \
        [$inst getName] $mterm [expr {$load * 1e15}] [expr {$limit * 1e15}]]
      insert_buffer -buffer_cell $::eco_macro_output_cell -net $net \
        -buffer_name eco_macro_out_${::eco_to}_$count -net_name eco_macro_out_net_${::eco_to}_$count \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
    }
  }
  utl::info FLW 110 "$count macro outputs buffered"
  return $count
}

if { $eco_macro_output_masters != {} } {
  buffer_macro_outputs
}

# ------------------------------------------------------------------ Repair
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
filler_placement $filler_cells
global_connect
check_placement -verbose
route_with_antenna_repair $eco_to
check_supplies $eco_to

save_checkpoint $eco_to
