# ============================================================================
# common.tcl : kit loading and checks shared by the stages
# ============================================================================

source flow/settings/$::env(DESIGN).tcl
set build_dir $::env(BUILD_DIR)
set kit_dir   $::env(KIT_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $threads

# Corners and their Liberty names
set corner_cells  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_macros {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# ------------------------------------------------------------------ Views
proc read_physical {} {
  global platform kit_dir
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef [lsort [glob $kit_dir/lef/*.lef]] {
    read_lef $lef
  }
  if { [info exists ::env(TILE_DIR)] } {
    read_lef $::env(TILE_DIR)/grid_tile.lef
  }
}

proc read_timing { corners } {
  global platform kit_dir corner_cells corner_macros
  define_corners {*}$corners
  foreach corner $corners {
    set cells  [dict get $corner_cells $corner]
    set macros [dict get $corner_macros $corner]
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    foreach lib [lsort [glob $kit_dir/lib/*_$macros.lib]] {
      read_liberty -corner $corner $lib
    }
    if { [info exists ::env(TILE_DIR)] } {
      read_liberty -corner $corner $::env(TILE_DIR)/grid_tile_$corner.lib
    }
  }
}

proc load_checkpoint { odb corners } {
  read_db $odb
  read_timing $corners
  read_constraints $::env(SDC_FILE)
  if { $::signoff_estimates } {
    read_wire_rc $corners
  } else {
    source $::platform/setRC.tcl
  }
}

# The platform's wire values are nominal, and its via values a tenth of the
# technology LEF's.  Sign-off extracts with the LEF's via resistance and
# scales the nominal capacitance by 1.12 at the slow corner and 0.88 at the
# fast one, and these estimates do the same.
set corner_capacitance {slow 1.12 typ 1.00 fast 0.88}

proc read_wire_rc { corners } {
  set handle [open $::platform/setRC.tcl]
  set lines [split [read $handle] \n]
  close $handle
  foreach corner $corners {
    set scale [dict get $::corner_capacitance $corner]
    set wires 0
    foreach line $lines {
      if { [regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c] } {
        set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
        incr wires
      } elseif { [regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c] } {
        set_wire_rc -corner $corner -$kind -resistance $r -capacitance [expr {$c * $scale}]
        incr wires
      }
    }
    if { $wires != 7 } {
      utl::error FLW 5 "setRC.tcl gave $wires wire values, not 7"
    }
    dict for {via ohms} [lef_via_resistance] {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# The database's cut layers hold whatever an earlier set_layer_rc wrote, so
# the values are read from the technology LEF itself.
proc lef_via_resistance {} {
  set handle [open $::platform/lef/sg13g2_tech.lef]
  set lines [split [read $handle] \n]
  close $handle
  set vias [dict create]
  set layer ""
  foreach line $lines {
    if { [regexp {^LAYER (\S+)} $line -> name] } {
      set layer $name
      set cut 0
    } elseif { [regexp {^\s+TYPE\s+CUT\s*;} $line] } {
      set cut 1
    } elseif { $layer != "" && $layer != "Cont" && $cut
               && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] } {
      dict set vias $layer $ohms
    } elseif { [regexp {^END (\S+)} $line -> name] && $name == $layer } {
      set layer ""
    }
  }
  if { [dict size $vias] != 6 } {
    utl::error FLW 6 "the technology LEF gave [dict size $vias] via resistances, not 6"
  }
  return $vias
}

# ------------------------------------------------------------------ Checks
# Every STA warning while the SDC is read is fatal, because each one is a
# constraint that names nothing or cannot be applied.
proc read_constraints { sdc } {
  utl::teeStringBegin
  set failed [catch { read_sdc $sdc } message]
  set log [utl::teeStringEnd]
  if { $failed } {
    utl::error FLW 1 "SDC $sdc failed: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-\d+\]} $log]
  if { $warnings > 0 } {
    utl::error FLW 2 "SDC $sdc gave $warnings STA warnings"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -loops -generated_clocks
  set log [utl::teeStringEnd]
  if { [string trim $log] != "" } {
    utl::error FLW 3 "check_setup found problems"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if { ![$inst isFixed] } {
      utl::warn FLW 10 "macro $name is not fixed"
      incr errors
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      utl::warn FLW 11 "macro $name lies outside the core"
      incr errors
    }
    set location [$inst getLocation]
    if { [lindex $location 0] % $grid != 0 || [lindex $location 1] % $grid != 0 } {
      utl::warn FLW 12 "macro $name is off the manufacturing grid"
      incr errors
    }
    foreach other $macros {
      if { $other == $inst || [$other getName] < $name } {
        continue
      }
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        utl::warn FLW 13 "macros $name and [$other getName] overlap"
        incr errors
      }
    }
  }
  if { $errors > 0 } {
    utl::error FLW 14 "$errors macro placement errors"
  }
  return [llength $macros]
}

# A supply pin left off its net would pass check_power_grid, so the pins are
# counted first.  check_power_grid then stops the run on a floating shape or
# instance.
proc check_supplies { stage } {
  set block [ord::get_db_block]
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        utl::warn FLW 40 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        incr floating
      }
    }
  }
  if { $floating > 0 } {
    utl::error FLW 41 "$floating supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if { [llength [[$block findNet $net] getBTerms]] == 0 } {
      utl::error FLW 42 "$net has no block pin"
    }
    check_power_grid -net $net -error_file $::build_dir/reports/${stage}_$net.rpt
  }
}

# ------------------------------------------------------------------ Clock branches
# Arrival midway between early and late at the slow corner, the measure
# that the registers' mean arrival uses
proc pin_arrivals { iterms } {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    lappend arrivals [sta::time_sta_ui [dict get $times clk_map slow]]
  }
  return $arrivals
}

proc mean_of { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A branch to hardened blocks is offset by the block's own insertion delay,
# which its slow view session records.
proc branch_target { target } {
  if { [string is double -strict $target] } {
    return $target
  }
  set file $::env(TILE_DIR)/${target}.txt
  set handle [open $file]
  set value [string trim [read $handle]]
  close $handle
  if { ![string is double -strict $value] } {
    utl::error FLW 84 "$file holds no delay"
  }
  return $value
}

# ------------------------------------------------------------------ Routing
# Diodes added here change the fill, so each repair is followed by a new
# round of routing.
proc route_with_antenna_repair { report } {
  global antenna_iterations antenna_diode antenna_ratio_margin filler_cells droute_end_iteration
  detailed_route -output_drc $::build_dir/reports/${report}_drc.rpt \
    -droute_end_iter $droute_end_iteration -verbose 1
  for { set round 1 } { $round <= $antenna_iterations } { incr round } {
    if { [check_antennas] == 0 } {
      break
    }
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_placement
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $::build_dir/reports/${report}_drc.rpt \
      -droute_end_iter $droute_end_iteration -verbose 1
  }
  check_antennas -report_file $::build_dir/reports/${report}_antenna.rpt
}

# The abstract of a hardened block has no antenna areas, so neither the router
# nor sign-off sees the gates behind its inputs.  A diode beside each input
# pin, outside the block, keeps the top's long routes into it within the
# kit's ratios.  Inputs that already have a diode are left alone.
proc protect_block_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster $::antenna_diode]
  set gap [expr {round(2.0 * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if { [lsearch -exact $::protected_blocks [[$inst getMaster] getName]] < 0 } {
      continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if { [$mterm getIoType] != "INPUT" || [$mterm getSigType] in {POWER GROUND} || $net == "NULL" } {
        continue
      }
      set protected 0
      foreach other [$net getITerms] {
        if { [[[$other getInst] getMaster] getName] == $::antenna_diode } {
          set protected 1
        }
      }
      if { $protected } {
        continue
      }

      # Just outside the edge that holds the pin
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if { [$pin yMax] >= [$outline yMax] } {
        set y [expr {[$outline yMax] + $gap}]
      } elseif { [$pin yMin] <= [$outline yMin] } {
        set y [expr {[$outline yMin] - $gap - [$diode getHeight]}]
      } elseif { [$pin xMax] >= [$outline xMax] } {
        set x [expr {[$outline xMax] + $gap}]
      } else {
        set x [expr {[$outline xMin] - $gap - [$diode getWidth]}]
      }
      # A diode that repair has left on a net of its own goes back to the pin.
      set name block_antenna_[regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[$mterm getName]" _]
      set cell [$block findInst $name]
      if { $cell == "NULL" } {
        set cell [odb::dbInst_create $block $diode $name]
      } else {
        [$cell findITerm A] disconnect
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr count
    }
  }
  utl::info FLW 93 "$count block inputs given a diode"
  return $count
}

# ------------------------------------------------------------------ Output
proc save_checkpoint { name } {
  write_db $::build_dir/$name.odb
}

# Setup and hold at each loaded corner, with the worst paths in full
proc report_timing_summary { stage } {
  set report $::build_dir/reports/${stage}_timing.rpt
  file mkdir [file dirname $report]
  set summary {}
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup_wns [sta::worst_slack_scene $scene max]
    set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold_wns  [sta::worst_slack_scene $scene min]
    set hold_tns  [sta::total_negative_slack_scene_cmd $scene min]
    lappend summary [format "%-6s %10.3f %12.3f %10.3f %12.3f" $corner \
      [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
      [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
  }
  set title [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  set handle [open $report w]
  puts $handle "$title\n[join $summary \n]\n"
  close $handle
  foreach line [concat [list $title] $summary] {
    utl::info FLW 60 $line
  }
  foreach corner [sta::scenes] {
    foreach delay {max min} {
      report_checks -corner $corner -path_delay $delay -group_path_count 10 \
        -fields {slew cap fanout} -digits 3 >> $report
    }
  }
  report_design_area
}
