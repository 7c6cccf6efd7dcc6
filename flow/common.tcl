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

proc unit_clock_pins { pattern } {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      lappend found [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    }
  }
  return $found
}

# Launch less capture clock arrival at the slow corner on the worst setup
# paths that start and end in one unit, the measure of the skew that a loop
# inside the unit sees.  Each unit is a name and the patterns of its cells.
proc report_loop_skew { report units } {
  set handle [open $report a]
  puts $handle [format "\n%-10s %8s %8s %8s  %s" unit slack_ns launch capture path]
  foreach {unit patterns} $units {
    set from {}
    foreach pattern $patterns {
      foreach iterm [unit_clock_pins $pattern] {
        lappend from [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set lines {}
    foreach path [find_timing_paths -from $from -path_delay max -group_path_count 400 \
                    -endpoint_path_count 1 -sort_by_slack] {
      set start [get_cells -of_objects [get_property $path startpoint]]
      set end [get_cells -of_objects [get_property $path endpoint]]
      set inside 0
      foreach pattern $patterns {
        if { [string match $pattern [string map {\\ {}} [get_full_name $end]]] } {
          set inside 1
        }
      }
      if { !$inside } {
        continue
      }
      set launch [pin_clock_arrival [sta::find_pin [[sta::sta_to_db_inst $start] getName]/CLK]]
      set capture [pin_clock_arrival [sta::find_pin [[sta::sta_to_db_inst $end] getName]/CLK]]
      if { $launch == "" || $capture == "" } {
        continue
      }
      lappend lines [format "%-10s %8.3f %8.3f %8.3f  %s -> %s" $unit \
        [get_property $path slack] $launch $capture \
        [get_full_name $start] [get_full_name $end]]
      if { [llength $lines] == 10 } {
        break
      }
    }
    puts $handle [join $lines \n]
  }
  close $handle
}

proc pin_clock_arrival { pin } {
  if { $pin == "NULL" || [llength $pin] != 1 } {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { [dict size $times] != 1 || ![dict exists [lindex [dict values $times] 0] slow] } {
    return ""
  }
  return [sta::time_sta_ui [dict get [lindex [dict values $times] 0] slow]]
}

# ------------------------------------------------------------------ Clock structure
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

# A tree buffer whose loads see a slow edge is taken up a size (crossbar
# queue gates at 180 ps, top of run 20).  The ECO stage sizes before it
# estimates parasitics, because the estimator rejects later edits (EST-0104).
proc upsize_clock_drivers { limit } {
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
    if { $worst > $limit } {
      $driver swapMaster [[ord::get_db] findMaster ${family}_[expr {$drive * 2}]]
      incr count
    }
  }
  utl::info FLW 104 "$count clock tree buffers sized up for their slew"
}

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

      # A second buffer at the branches' centre where they lie farther from
      # the pin than a branch wire (671 um and 161 ps at the top of run 40)
      set load_x 0
      set load_y 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] ok px py
        incr load_x $px
        incr load_y $py
      }
      set load_x [expr {$load_x / [llength $loads]}]
      set load_y [expr {$load_y / [llength $loads]}]
      set span [expr {(abs($load_x - $x) + abs($load_y - $y)) / double([$block getDbUnitsPerMicron])}]
      if { $span > $::cts_branch_wire_um } {
        set far_net [odb::dbNet_create $block ${name}_far_net]
        $far_net setSigType CLOCK
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $far_net
        }
        set repeater [odb::dbInst_create $block $master ${name}_far]
        [$repeater findITerm A] connect $root_net
        [$repeater findITerm X] connect $far_net
        $repeater setLocation $load_x $load_y
        $repeater setPlacementStatus PLACED
        utl::info FLW 113 [format "%s: root repeater %.0f um from the pin" [get_full_name $port] $span]
      }
    }
  }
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

  # A root that stands on a block goes to the middle of the blocks, where
  # the channels between them cross.
  set outlines {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $masters } {
      lappend outlines [$inst getBBox]
    }
  }
  lassign [$root getLocation] root_x root_y
  foreach outline $outlines {
    if { $root_x > [$outline xMin] && $root_x < [$outline xMax] && $root_y > [$outline yMin] && $root_y < [$outline yMax] } {
      set x_values [concat [lmap box $outlines {$box xMin}] [lmap box $outlines {$box xMax}]]
      set y_values [concat [lmap box $outlines {$box yMin}] [lmap box $outlines {$box yMax}]]
      set root_x [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2}]
      set root_y [expr {([tcl::mathfunc::min {*}$y_values] + [tcl::mathfunc::max {*}$y_values]) / 2}]
      $root setLocation $root_x $root_y
      utl::info FLW 112 "$branch: root moved off a block to ([expr {$root_x / 1000.0}], [expr {$root_y / 1000.0}])"
      break
    }
  }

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

# ------------------------------------------------------------------ Macro outputs
# The resizer counts a macro output over its capacitance limit but buffers
# none (the coarse bank's A_DOUT[23] at 67.0 fF of 64 fF, sign-off of run
# 26).  Each output of a listed macro whose load at the slow corner exceeds
# its Liberty limit less the margin gets a buffer just outside the macro's
# edge at that pin, which then drives the old wire.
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

proc buffer_macro_outputs { masters margin_pct prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::find_scene slow]
  set scale [expr {1.0 - $margin_pct / 100.0}]
  set cell_limits [dict create]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set listed 0
    foreach pattern $masters {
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
      set step [expr {round($::macro_output_gap_um * $dbu)}]
      if { $y - [$box yMin] < [$box yMax] - $y } {
        set y [expr {[$box yMin] - $step}]
      } else {
        set y [expr {[$box yMax] + $step}]
      }
      utl::info FLW 109 [format "%s/%s: %.1f fF against %.1f fF, buffered" \
        [$inst getName] $mterm [expr {$load * 1e15}] [expr {$limit * 1e15}]]
      insert_buffer -buffer_cell $::macro_output_cell -net $net \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
    }
  }
  utl::info FLW 110 "$count macro outputs buffered"
  return $count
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
