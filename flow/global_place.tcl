# ============================================================================
# global_place.tcl : global placement and scan stitching
# ============================================================================
source flow/common.tcl

load_checkpoint $build_dir/3_pdn.odb {slow fast}
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# ------------------------------------------------------------------ Place
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# One tie cell for each load, next to it
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
global_connect

# ------------------------------------------------------------------ Scan chains
# Flops of each clock are ordered along rows of the placement in a snake and
# cut into that clock's chains.
set band [expr {50.0 * [$block getDbUnitsPerMicron]}]
set stitched 0
foreach {clock ports} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match $scan_flop_pattern [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      set row [expr {int($y / $band)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key $inst]
    }
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]
  if { $flops == {} } {
    utl::error FLW 50 "no scan flops on clock $clock"
  }

  set chain_count [llength $ports]
  set length [expr {int(ceil([llength $flops] / double($chain_count)))}]
  foreach port $ports {
    set chain [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]

    # Move a synchronizer stage off the end of the chain.
    set last [lindex $chain end]
    if { [string match $scan_no_last [$last getName]] } {
      set chain [linsert [lrange $chain 0 end-1] 0 $last]
    }

    set scan_in  [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set previous [$scan_in getNet]
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if { [$q getNet] == "NULL" } {
        $q connect [odb::dbNet_create $block [$inst getName]_scan]
      }
      set previous [$q getNet]
    }

    # The RTL drives scan_out from a tie cell, which goes with its net.
    set old [$scan_out getNet]
    if { $old != "NULL" } {
      $scan_out disconnect
      set drivers [$old getITerms]
      if { [llength $drivers] == 1 && [llength [$old getBTerms]] == 0 } {
        odb::dbInst_destroy [[lindex $drivers 0] getInst]
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $previous
    utl::info FLW 51 "chain $port on $clock: [llength $chain] flops"
    incr stitched [llength $chain]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match $scan_flop_pattern [[$inst getMaster] getName]] } {
    incr scan_flops
    if { [[$inst findITerm SCD] getNet] == "NULL" } {
      utl::warn FLW 52 "[$inst getName] is on no chain"
    }
  }
}
if { $stitched != $scan_flops } {
  utl::error FLW 53 "$stitched of $scan_flops scan flops stitched"
}

check_macros
save_checkpoint 4_gpl
