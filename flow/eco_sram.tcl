# ============================================================================
# eco_sram.tcl : SRAM clock branch of a routed top on sign-off's extraction
# ============================================================================
# The trim stage moves the first buffer of the SRAM branch's delay chain
# beside the root, so that the root's long wire becomes that buffer's.  On
# the derivative that wire then ran 746 um from the buffer to the rest of
# the chain, and routed it gave 215.4 ps at the chain's second buffer and
# put the SRAM clock pins 0.281 ns ahead of the registers, against
# 0.50 +/- 0.15 ns (run 67, the flow's extraction).  The trim judged that
# wire by its placement estimate.  This stage measures both on sign-off's
# extraction of the trimmed database, before it edits anything:
#   1. the SRAM branch loses the buffers that the ECO rounds put in front of
#      each macro, one round at a time, while its offset trails the target
#      by more than the tolerance and ends at most half its window above it;
#   2. a tree buffer that is the only load of a tree buffer and sees an edge
#      over the trim stage's 140 ps goes halfway towards its driver, so that
#      the wire is shared by the two buffers.
# Both take delay off the branch only.  Hold is repaired in the next stage,
# on sign-off's extraction of this one.
source flow/common.tcl
set_thread_count $route_threads

set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)
load_checkpoint $build_dir/$eco_from.odb {slow fast}
read_wire_rc {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set sram_clock_slew_ns 0.140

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

# ------------------------------------------------------------------ Long wires
# Found before any edit, while every net has its extracted load.
proc input_slew { iterm } {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set halfway {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [driver_of $net]
  if { $driver == "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    continue
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]]
       || [input_slew $load] <= $sram_clock_slew_ns } {
    continue
  }
  lappend halfway [list $inst $driver [expr {[input_slew $load] * 1000.0}]]
}

# ------------------------------------------------------------------ SRAM branch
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
  if { $branch != "sram" } {
    continue
  }
  set target [branch_target $target]
  set groups [branch_pins $masters $pins]
  set offset [branch_offset $groups]
  utl::info FLW 130 [format "%s: offset %.3f ns on sign-off's extraction, target %.3f ns" $branch $offset $target]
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

# A point inside a macro or a hard blockage goes out past its nearest edge,
# where the legalizer can place the buffer.
proc free_point { x y } {
  set gap [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    if { ![$blockage isSoft] } {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    if { $x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax] } {
      continue
    }
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
                    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
                    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
                    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  }
  return [list $x $y]
}

foreach entry $halfway {
  lassign $entry inst driver slew
  lassign [centre_of $driver] dx dy
  lassign [centre_of $inst] lx ly
  lassign [free_point [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]] cx cy
  set x [expr {$cx - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$cy - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 131 [format "%s moved halfway to %s, slew %.1f ps" [$inst getName] [$driver getName] $slew]
}
utl::info FLW 132 "[llength $halfway] clock tree buffers moved halfway to their drivers"

# ------------------------------------------------------------------ Placement
# Only moved cells are legalized, once the fillers are out.
remove_fillers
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

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 \
  -congestion_report_file $build_dir/reports/${eco_to}_congestion.rpt

# ------------------------------------------------------------------ Route
filler_placement $filler_cells
global_connect
check_placement -verbose
route_with_antenna_repair $eco_to
check_supplies $eco_to

save_checkpoint $eco_to
