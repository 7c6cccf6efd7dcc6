# ============================================================================
# eco_hold.tcl : hold repair of a routed top on sign-off's extraction
# ============================================================================
# The trim stage's hold repair judges the nets that the trim has changed by
# their placement estimate.  On the derivative, the trim moved the first
# buffer of the SRAM branch's delay chain beside the root, so its long wire
# now leads into the chain.  The trim read +0.050 ns of hold at the fast
# corner, and sign-off read -0.048 ns on 31 inputs of a rasterizer's table
# SRAM, whose clock arrived 0.079 ns later than in run 64 (derivative,
# run 67).  This stage, after the SRAM branch stage, repairs hold alone on
# sign-off's extraction, so every net that it has not changed is timed as
# sign-off times it.  It changes no clock net and runs no setup repair.
source flow/common.tcl
set_thread_count $route_threads

set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)
load_checkpoint $build_dir/$eco_from.odb {slow fast}
read_wire_rc {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

read_constraints $::env(SDC_FILE)

# ------------------------------------------------------------------ Parasitics
# The global router runs first so that the new cells can be routed
# incrementally at the end.  Sign-off's extraction then replaces the
# estimate on every net that exists in the routed database.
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

# ------------------------------------------------------------------ Hold
# Only paths whose setup keeps the ECO rounds' margin take delay.
repair_timing -hold -hold_margin $eco_hold_margin_ns -setup_margin $eco_setup_margin_ns
report_timing_summary ${eco_to}_repaired

# ------------------------------------------------------------------ Placement
# Only new cells are legalized.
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
