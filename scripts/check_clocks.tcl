# ============================================================================
# check_clocks.tcl : clock tree figures of one level, mode and corner
# ============================================================================

set level      $::env(CLOCKS_LEVEL)
set database   $::env(CLOCKS_DATABASE)
set spef       $::env(CLOCKS_SPEF)
set mode       $::env(CLOCKS_MODE)
set corner     $::env(CLOCKS_CORNER)
set sdc        $::env(CLOCKS_SDC)
set cell_dir   $::env(CLOCKS_CELL_DIR)
set macro_dir  $::env(CLOCKS_MACRO_DIR)
set tile_dir   $::env(CLOCKS_TILE_DIR)
set report     $::env(CLOCKS_REPORT)

set tile_master      grid_tile
set slew_limit_ps    150.0
set skew_limit_ns    $::env(CLOCKS_SKEW_LIMIT)
set sram_offset_ns   0.50
set offset_window_ns 0.15
set offset_corner    slow

set cell_corners  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set failures 0
set started [clock seconds]

proc judge {ok item text} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-4s  %-10s %-6s %-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] \
    $::level $::mode $::corner $item $text]
}

proc note {item text} {
  puts [format "%-4s  %-10s %-6s %-5s %-12s %s" NOTE $::level $::mode $::corner $item $text]
}

proc finish {} {
  puts "check_clocks: $::level $::mode $::corner $::failures failures in [expr {[clock seconds] - $::started}] s"
  exit [expr {$::failures ? 1 : 0}]
}

proc write_report {text} {
  set handle [open $::report a]
  puts $handle $text
  close $handle
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Views and parasitics
# ----------------------------------------------------------------------------
# The nominal extraction serves every corner.  Without a SPEF the wires are
# estimated from placement, which serves a clock tree before routing.
proc load_parasitics {} {
  if {$::spef ne ""} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}

if {[catch {
  read_db $database
  read_liberty $cell_dir/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach lib [lsort [glob $macro_dir/*_[dict get $macro_corners $corner].lib]] {
    read_liberty $lib
  }
  if {$level eq "grid_fuser"} {
    read_liberty $tile_dir/${tile_master}_$corner.lib
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  load_parasitics
} message]} {
  judge 0 inputs "$message"
  finish
}
if {$spef eq ""} {
  note parasitics "estimated from placement, no SPEF given"
}

# The SDC is read as the flow reads it after the tree is built, and the
# parasitics again after it, because its arrival queries fix the reduced
# models before set_load.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  judge 0 constraints "$sdc: $message"
  finish
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
load_parasitics

set block [ord::get_db_block]
close [open $report w]
write_report "Clock tree of $level ($database), mode $mode, corner $corner\n"

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------
# Each register's latency is midway between its early and late arrival, as in
# the port budgets.  Macros are no registers here.
set macros [::clock_arrival::macros]
set latencies [::clock_arrival::latencies $macros]
set clocks [lsort [dict keys $latencies]]

set reached [dict create]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set reached $pin 1
  }
}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macros} {
    continue
  }
  if {![dict exists $reached $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
judge [expr {[llength $unclocked] == 0 && [llength $clocks] > 0}] reach \
  "[dict size $reached] register clock pins on [llength $clocks] clocks ([join $clocks {, }]), [llength $unclocked] with no clock[expr {[llength $unclocked] ? " (first [lindex [lsort $unclocked] 0])" : ""}]"
if {[llength $unclocked]} {
  write_report "Register clock pins that no clock reaches\n"
  write_report [join [lsort $unclocked] \n]
  write_report ""
}

set register_mean [dict create]
write_report [format "%-8s %8s %8s %8s %8s %8s" clock pins mean_ns min_ns max_ns skew_ns]
foreach clock $clocks {
  set times {}
  set earliest ""
  set latest ""
  dict for {pin corners} [dict get $latencies $clock] {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    lappend times $time
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time [get_full_name $pin]]
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time [get_full_name $pin]]
    }
  }
  set average [mean $times]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  dict set register_mean $clock $average
  write_report [format "%-8s %8d %8.3f %8.3f %8.3f %8.3f" $clock [llength $times] $average \
    [lindex $earliest 0] [lindex $latest 0] $skew]
  note insertion [format "%-8s mean %.3f ns, min %.3f ns, max %.3f ns over %d registers" \
    $clock $average [lindex $earliest 0] [lindex $latest 0] [llength $times]]
  judge [expr {$skew <= $skew_limit_ns}] skew [format "%-8s %.3f ns (limit %.2f ns), %s at %.3f to %s at %.3f" \
    $clock $skew $skew_limit_ns [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]]
}
write_report ""

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------
# The tree is walked from each clock port through every cell that passes the
# clock on (buffers, inverters, clock gates).  Each pin is kept with its role.
proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set tree_pins {}
set leaf_pins {}
set seen_nets [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      judge 0 tree "[get_name $clock] source [get_full_name $source] is no connected port"
      continue
    }
    lappend tree_pins [list $source port [get_name $clock] -]
    set queue [list [$bterm getNet] [get_full_name $source]]
    while {[llength $queue]} {
      set queue [lassign $queue net driver]
      if {[dict exists $seen_nets [$net getName]]} {
        continue
      }
      dict set seen_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [sta_pin $iterm]
        if {$pin eq ""} {
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          set role [expr {[[$inst getMaster] getName] eq $tile_master ? "tile" : "macro"}]
          lappend tree_pins [list $pin $role [get_name $clock] $driver]
          lappend leaf_pins [list $pin $role]
          continue
        }
        set passed {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set output_pin [sta_pin $output]
            if {$output_pin ne "" && [sta::is_clock $output_pin]} {
              lappend passed $output $output_pin
            }
          }
        }
        if {![llength $passed]} {
          lappend tree_pins [list $pin register [get_name $clock] $driver]
          continue
        }
        lappend tree_pins [list $pin stage_input [get_name $clock] $driver]
        foreach {output output_pin} $passed {
          lappend tree_pins [list $output_pin stage_output [get_name $clock] [$inst getName]]
          lappend queue [$output getNet] [$inst getName]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Tree parasitics
# ----------------------------------------------------------------------------
# A tree net that the SPEF does not annotate is timed without its wire, for
# example when a net and an instance share a name and the SPEF reader takes
# the net's nodes for pins of the instance.
with_output_to_variable listing {
  report_parasitic_annotation -report_unannotated
}
set unannotated [dict create]
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    dict set unannotated $name 1
  }
}
set bare {}
foreach entry $tree_pins {
  lassign $entry pin role
  if {$role in {port stage_output} && [dict exists $unannotated [get_full_name $pin]]} {
    lappend bare [get_full_name $pin]
  }
}
judge [expr {[llength $bare] == 0}] parasitics \
  "[llength $bare] clock tree drivers without parasitics[expr {[llength $bare] ? " (first [lindex [lsort $bare] 0])" : ""}]"

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
set slews {}
set counts [dict create]
foreach entry $tree_pins {
  lassign $entry pin role clock driver
  set slew [expr {1000.0 * [get_property $pin slew_max]}]
  lappend slews [list $slew [get_full_name $pin] $role $clock $driver]
  dict incr counts $role
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $slew_limit_ps} {
    incr over
  }
}
set roles [join [lmap role [lsort [dict keys $counts]] {string cat "[dict get $counts $role] $role"}] {, }]
if {[llength $slews]} {
  lassign [lindex $slews 0] worst_slew worst_pin worst_role worst_clock worst_driver
  judge [expr {$over == 0}] slew [format "worst %.1f ps at %s (%s on %s, driven by %s), %d of %d tree pins over %.0f ps" \
    $worst_slew $worst_pin $worst_role $worst_clock $worst_driver $over [llength $slews] $slew_limit_ps]
} else {
  judge 0 slew "no clock tree pin found"
}
write_report "Tree pins by role: $roles\n"
write_report [format "%9s  %-13s %-8s %-50s %s" slew_ps role clock pin driver]
foreach entry [lrange $slews 0 49] {
  lassign $entry slew name role clock driver
  write_report [format "%9.1f  %-13s %-8s %-50s %s" $slew $role $clock $name $driver]
}
write_report ""

# ----------------------------------------------------------------------------
# Early branches
# ----------------------------------------------------------------------------
# SRAM clock pins are clocked ahead of the registers, and at the top the tile
# clock pins lead by the tile's own register insertion delay.  The targets
# hold at the slow corner, and the other corners are reported only.
proc branch_offset {role target item} {
  set arrivals [dict create]
  foreach entry $::leaf_pins {
    lassign $entry pin pin_role
    if {$pin_role ne $role} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
      set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
      dict lappend arrivals $clock $time
      write_report [format "%-6s %-8s %8.3f  %s" $role $clock $time [get_full_name $pin]]
    }
  }
  if {![dict size $arrivals]} {
    judge 0 $item "no clocked $role pin found"
    return
  }
  dict for {clock times} $arrivals {
    if {![dict exists $::register_mean $clock]} {
      judge 0 $item "$clock reaches $role pins but no register"
      continue
    }
    set offset [expr {[dict get $::register_mean $clock] - [mean $times]}]
    set text [format "%-8s %.3f ns ahead of the registers' mean over %d pins" $clock $offset [llength $times]]
    if {$::corner eq $::offset_corner} {
      judge [expr {abs($offset - $target) <= $::offset_window_ns + 1e-9}] $item \
        [format "%s (target %.3f +/- %.2f ns)" $text $target $::offset_window_ns]
    } else {
      note $item "$text (target at the $::offset_corner corner only)"
    }
  }
}

write_report [format "%-6s %-8s %8s  %s" role clock arr_ns pin]
branch_offset macro $sram_offset_ns sram_offset
if {$level eq "grid_fuser"} {
  set insertion_file $::env(CLOCKS_INSERTION)
  set insertion ""
  if {[file readable $insertion_file]} {
    set handle [open $insertion_file]
    set insertion [string trim [read $handle]]
    close $handle
  }
  if {![string is double -strict $insertion]} {
    judge 0 tile_offset "$insertion_file holds no tile insertion delay"
  } else {
    branch_offset tile $insertion tile_offset
  }
}
write_report ""

finish
