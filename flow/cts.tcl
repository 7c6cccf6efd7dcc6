# ============================================================================
# cts.tcl : clock trees, SRAM clock offset and repair
# ============================================================================
source flow/common.tcl

load_checkpoint $build_dir/5_place.odb {slow fast}
set block [ord::get_db_block]
set_dont_use $dont_use_cells
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------ Early pins
# SRAM clock pins, and at the top the tiles' clock pins, come off the
# register tree and get branches of their own after it, so that they can be
# clocked ahead of the registers.
set early_pins [dict create]
foreach {branch masters pins offset window} $cts_early_branches {
  dict set early_pins $branch {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $masters } {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        dict lappend early_pins $branch [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 80 "$branch: [llength [dict get $early_pins $branch]] clock pins taken off the register tree"
}

# ------------------------------------------------------------------ Unit branches
# The registers of each listed unit hang on one buffer at their centre, so
# that the tree reaches all of them through one branch.  A loop inside the
# unit then sees only the skew of that branch's own subtree.
foreach {branch pattern} $cts_unit_branches {
  set iterms [unit_clock_pins $pattern]
  set nets [lsort -unique [lmap iterm $iterms {$iterm getNet}]]
  if { [llength $iterms] == 0 || [llength $nets] != 1 } {
    utl::error FLW 85 "$branch: [llength $iterms] register clock pins on [llength $nets] nets, not one"
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok px py
    incr x $px
    incr y $py
  }
  set branch_net [odb::dbNet_create $block ${branch}_clk]
  $branch_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_unit_buffer] ${branch}_clk_root]
  [$buffer findITerm A] connect [lindex $nets 0]
  [$buffer findITerm X] connect $branch_net
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 86 "$branch: [llength $iterms] register clock pins on one branch"
}
if { $cts_unit_branches != {} } {
  detailed_placement
}

# ------------------------------------------------------------------ Tree
# Liberty's fanout limit of 8 binds clock nets too, so leaves hold at most 8
# sinks and the tree buffers are the strong clock buffers.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter_um \
  -distance_between_buffers $cts_buffer_distance_um \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# What each clock net drives now is the root of its register tree.
set register_roots [dict create]
foreach {branch masters pins target window} $cts_early_branches {
  foreach entry [dict get $early_pins $branch] {
    set net_name [lindex $entry 1]
    if { [dict exists $register_roots $net_name] } {
      continue
    }
    set loads {}
    foreach iterm [[$block findNet $net_name] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    dict set register_roots $net_name $loads
  }
}

# ------------------------------------------------------------------ Early branches
# One buffer beside each macro's clock pins, fed by a common driver that the
# clock net reaches first.  Buffers go in front of that driver until the
# branch arrives within its window ahead of the registers' mean arrival at
# the slow corner.
proc buffer_at { name master input output x y } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_delay { drivers name } {
  set block [ord::get_db_block]
  set next {}
  foreach driver $drivers {
    lassign $driver head root_net x y
    set input [$head findITerm A]
    set delay_net [odb::dbNet_create $block [$head getName]_${name}_net]
    $input disconnect
    $input connect $delay_net
    set delay [buffer_at [$head getName]_$name $::cts_branch_buffer $root_net $delay_net $x $y]
    lappend next [list $delay $root_net $x $y]
  }
  return $next
}

proc legalize_branches {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Branch structure first, for every branch, because repair_clock_nets cannot
# run once parasitics have been estimated.
set branch_drivers [dict create]
set branch_iterms [dict create]
foreach {branch masters pins target window} $cts_early_branches {
  set groups [dict create]
  set all_iterms {}
  foreach entry [dict get $early_pins $branch] {
    lassign $entry iterm net_name
    dict lappend groups $net_name $iterm
    lappend all_iterms $iterm
  }
  if { $all_iterms == {} } {
    utl::error FLW 83 "$branch: no clock pins found"
  }
  dict set branch_iterms $branch $all_iterms

  set drivers {}
  dict for {net_name iterms} $groups {
    set root_net [$block findNet $net_name]
    set trunk [odb::dbNet_create $block ${net_name}_${branch}_trunk]
    set by_macro [dict create]
    foreach iterm $iterms {
      dict lappend by_macro [[$iterm getInst] getName] $iterm
    }
    set xs {}
    set ys {}
    dict for {macro macro_iterms} $by_macro {
      set leaf [odb::dbNet_create $block ${macro}_clk]
      set px 0
      set py 0
      foreach iterm $macro_iterms {
        $iterm connect $leaf
        lassign [$iterm getAvgXY] ok x y
        incr px $x
        incr py $y
      }
      set x [expr {$px / [llength $macro_iterms]}]
      set y [expr {$py / [llength $macro_iterms]}]

      # Just outside the macro's edge nearest the pins
      set outline [[$block findInst $macro] getBBox]
      set gap [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
      set height [[[ord::get_db] findMaster $cts_branch_buffer] getHeight]
      if { [$outline yMax] - $y < $y - [$outline yMin] } {
        set y [expr {[$outline yMax] + $gap}]
      } else {
        set y [expr {[$outline yMin] - $gap - $height}]
      }
      buffer_at ${macro}_clk_buf $cts_branch_buffer $trunk $leaf $x $y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set head [buffer_at ${net_name}_${branch}_root $cts_branch_buffer $root_net $trunk $x $y]
    lappend drivers [list $head $root_net $x $y]
  }
  dict set branch_drivers $branch $drivers
}
repair_clock_nets -max_wire_length $cts_branch_wire_um

# Branches to hardened blocks are laid along the channels between them.
foreach {branch masters pins target window} $cts_early_branches {
  if { $branch in $cts_channel_branches } {
    lay_branch_in_channels $branch $masters $pins
    dict set branch_drivers $branch [lmap driver [dict get $branch_drivers $branch] {
      lassign $driver head root_net
      concat $head $root_net [$head getLocation]
    }]
  }
}
legalize_branches

# ------------------------------------------------------------------ Register balance
# The tree reaches some registers late, through a small buffer that drives a
# long wire or under a deep gated subtree, and others early, where a register
# hangs on an inner tree net (tile of run 43: 1.695 to 2.204 ns at the tree's
# estimate).  Small buffers on the path to a late register are taken to the
# branch size, and each early register then gets a delay buffer of its own, a
# round at a time, until every register of a clock arrives within the spread
# of the latest.  This runs before the branch delays, which follow the mean.
proc register_arrivals {} {
  estimate_parasitics -placement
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

proc pin_iterm { pin } {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
}

proc speed_late_registers { spread } {
  set sized 0
  dict for {clock pins} [register_arrivals] {
    set times [lsort -real [dict values $pins]]
    set median [lindex $times [expr {[llength $times] / 2}]]
    dict for {pin time} $pins {
      if { $time <= $median + $spread / 2.0 } {
        continue
      }
      set net [[pin_iterm $pin] getNet]
      while { $net != "NULL" } {
        set driver [driver_of $net]
        if { $driver == "NULL" || ![regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> drive] } {
          break
        }
        if { $drive < 8 } {
          $driver swapMaster [[ord::get_db] findMaster $::cts_branch_buffer]
          incr sized
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  utl::info FLW 114 "$sized tree buffers on paths to late registers sized up"
}

proc delay_early_registers { spread round last } {
  set block [ord::get_db_block]
  set groups [dict create]
  dict for {clock pins} [register_arrivals] {
    set latest [tcl::mathfunc::max {*}[dict values $pins]]
    set earliest [tcl::mathfunc::min {*}[dict values $pins]]
    utl::info FLW 115 [format "balance round %d, %s: registers %.3f to %.3f ns" \
      $round $clock $earliest $latest]
    dict for {pin time} $pins {
      if { $time < $latest - $spread } {
        set iterm [pin_iterm $pin]
        dict lappend groups [[$iterm getNet] getName] $iterm
      }
    }
  }
  if { $last } {
    return 0
  }
  set count 0
  dict for {net_name iterms} $groups {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok px py
      incr x $px
      incr y $py
    }
    set delay_net [odb::dbNet_create $block ${net_name}_balance${round}_net]
    $delay_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $delay_net
    }
    buffer_at ${net_name}_balance$round $::cts_balance_buffer [$block findNet $net_name] \
      $delay_net [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    incr count [llength $iterms]
  }
  utl::info FLW 116 "balance round $round: $count early registers delayed on [dict size $groups] nets"
  return $count
}

# Tree buffers are sized for their slew first, so that the sizing at the end
# of the stage moves few arrivals.
proc size_clock_drivers_for_slew {} {
  if { $::cts_clock_slew_ns != "" } {
    for { set round 0 } { $round < 3 } { incr round } {
      estimate_parasitics -placement
      upsize_clock_drivers $::cts_clock_slew_ns
    }
  }
}

if { $cts_register_spread_ns != "" } {
  size_clock_drivers_for_slew
  speed_late_registers $cts_register_spread_ns
  for { set round 0 } { $round <= $cts_balance_rounds } { incr round } {
    if { [delay_early_registers $cts_register_spread_ns $round \
            [expr {$round == $cts_balance_rounds}]] == 0 } {
      break
    }
    legalize_branches
  }
}

# Each round puts one buffer in front of every branch that leads by too much,
# and one in front of the register trees while a branch leads by too little,
# until every branch is within its tolerance.
proc delay_registers { name } {
  set block [ord::get_db_block]
  foreach net_name [dict keys $::register_roots] {
    set loads [dict get $::register_roots $net_name]
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set delay_net [odb::dbNet_create $block ${net_name}_registers_${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delay_net
    }
    set delay [buffer_at ${net_name}_registers_$name $::cts_branch_buffer \
      [$block findNet $net_name] $delay_net $x $y]
    dict set ::register_roots $net_name [list [$delay findITerm A]]
  }
}

set register_delays 0
for { set round 0 } { $round <= $cts_max_delay_buffers } { incr round } {
  set register_mean [mean_clock_arrival clk_map slow]
  set late {}
  set early 0
  set offsets [dict create]
  foreach {branch masters pins target window} $cts_early_branches {
    set target [branch_target $target]
    set branch_mean [mean_of [pin_arrivals [dict get $branch_iterms $branch]]]
    set offset [expr {$register_mean - $branch_mean}]
    dict set offsets $branch $offset
    utl::info FLW 81 [format "round %d, %s: registers %.3f ns, branch %.3f ns, offset %.3f ns" \
      $round $branch $register_mean $branch_mean $offset]
    if { $offset > $target + $cts_offset_tolerance_ns } {
      lappend late $branch
    } elseif { $offset < $target - $cts_offset_tolerance_ns } {
      set early 1
    }
  }
  if { ((!$early || $register_delays >= $cts_max_register_delays) && $late == {})
       || $round == $cts_max_delay_buffers } {
    break
  }
  if { $early && $register_delays < $cts_max_register_delays } {
    delay_registers delay$register_delays
    incr register_delays
  }
  foreach branch $late {
    dict set branch_drivers $branch \
      [add_delay [dict get $branch_drivers $branch] delay$round]
  }
  legalize_branches
}

set clock_report [list [format "%-24s %d" register_tree_delays $register_delays]]
foreach {branch masters pins target window} $cts_early_branches {
  set target [branch_target $target]
  set offset [dict get $offsets $branch]
  if { $offset < $target - $window || $offset > $target + $window } {
    utl::warn FLW 82 [format "%s: clock offset %.3f ns is outside %.2f +/- %.2f ns" \
      $branch $offset $target $window]
  }
  lappend clock_report [format "%-24s %.3f" ${branch}_offset_ns $offset]
}

# A clock port that now feeds several branches gets a root buffer of its
# own.  Until the delay rounds, the tree's repeater from the port is its only
# load.
if { $cts_buffer_clock_ports } {
  buffer_clock_ports
  legalize_branches
}

# ------------------------------------------------------------------ Clock slew
# Tree buffers whose loads see an edge slower than the limit less a margin
# for routing are taken up a size, a round at a time.
size_clock_drivers_for_slew

# ------------------------------------------------------------------ Repair
# The SDC is read again with the tree built, so that the port budgets count
# from the propagated mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ns -allow_setup_violations
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supplies cts

# ------------------------------------------------------------------ Reports
estimate_parasitics -placement
set handle [open $build_dir/reports/6_cts_clock.rpt w]
puts $handle [join $clock_report \n]
puts $handle [format "register_mean_arrival_ns %.3f" [mean_clock_arrival clk_map slow]]
close $handle
report_clock_skew >> $build_dir/reports/6_cts_clock.rpt
report_loop_skew $build_dir/reports/6_cts_clock.rpt $cts_unit_branches
report_timing_summary 6_cts
save_checkpoint 6_cts
