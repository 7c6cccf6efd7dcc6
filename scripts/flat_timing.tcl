# ============================================================================
# flat_timing.tcl : flat top and tiles, one mode and corner
# ============================================================================

set mode          $::env(FLAT_MODE)
set corner        $::env(FLAT_CORNER)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set tile_netlist  $::env(FLAT_TILE_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set tile_spef     $::env(FLAT_TILE_SPEF)
set sdc           $::env(FLAT_SDC)
set cell_dir      $::env(FLAT_CELL_DIR)
set macro_dir     $::env(FLAT_MACRO_DIR)
set report        $::env(FLAT_REPORT)
set path_count    $::env(FLAT_PATHS)

set top_design    grid_fuser
set tile_design   grid_tile
set tile_count    4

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
  puts [format "%-4s  %-6s %-5s %-11s %s" [expr {$ok ? "PASS" : "FAIL"}] $::mode $::corner $item $text]
}

proc note {item text} {
  puts [format "%-4s  %-6s %-5s %-11s %s" NOTE $::mode $::corner $item $text]
}

proc finish {} {
  puts "flat_timing: $::mode $::corner $::failures failures in [expr {[clock seconds] - $::started}] s"
  exit [expr {$::failures ? 1 : 0}]
}

proc ns {seconds} {
  return [format "%.3f" [sta::time_sta_ui $seconds]]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The tile is linked from its own netlist.  Its Liberty view is never read, so
# that every tile path is timed through its cells and wires.
catch {suppress_msg 1212}
if {[catch {
  read_liberty $cell_dir/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach lib [lsort [glob $macro_dir/*_[dict get $macro_corners $corner].lib]] {
    read_liberty $lib
  }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes $top_design
} message]} {
  judge 0 link "$message"
  finish
}

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $tile_design} {
    lappend tiles [get_full_name $cell]
    if {![get_property $cell is_hierarchical]} {
      judge 0 link "[get_full_name $cell] is a leaf cell, not the tile netlist"
    }
  }
}
set tiles [lsort $tiles]
judge [expr {[llength $tiles] == $tile_count}] link \
  "[llength $tiles] instances of $tile_design linked from $tile_netlist ([join $tiles {, }])"
if {$failures} {
  finish
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Names in each file follow its own divider.
proc read_parasitics {file args} {
  set handle [open $file]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[regexp {^\*D_NET} $line]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

proc read_all_parasitics {} {
  read_parasitics $::top_spef
  foreach tile $::tiles {
    read_parasitics $::tile_spef -path $tile
  }
}

if {[catch {
  read_all_parasitics
} message]} {
  judge 0 parasitics "$message"
  finish
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, so the SDC is read
# with the parasitics in place.  The files are read again afterwards,
# because an arrival asked for in the SDC fixes each net's reduced model and
# the later set_load on the outputs would not reach it.  The tile files go
# too, because reading the top alone cuts the nets that cross into a tile.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  judge 0 constraints "$sdc: $message"
  finish
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_all_parasitics

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics counts only when its net has loads, because
# the unused SRAM outputs and unused inputs are left open.
with_output_to_variable listing {
  report_parasitic_annotation -report_unannotated
}
set open_drivers 0
set missing {}
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend missing $name
    continue
  }
  set loads 0
  if {$net ne ""} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {![get_property $other is_hierarchical] && [get_property $other direction] in {input bidirect}} {
        incr loads
      }
    }
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr open_drivers
  }
}
judge [expr {[llength $missing] == 0}] parasitics \
  "[llength $missing] loaded drivers without parasitics[expr {[llength $missing] ? " (first [lindex $missing 0])" : ""}], $open_drivers open drivers left out"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# A path crosses a tile boundary when it passes a tile port.
set boundary [get_pins [lmap tile $tiles {string cat $tile /*}]]

proc write_report {text} {
  set handle [open $::report a]
  puts $handle $text
  close $handle
}

# The start is the first pin past the clock network, a register output or an
# input port.
proc path_table {ends} {
  set lines [list [format "%10s  %-60s %s" slack startpoint endpoint]]
  foreach end $ends {
    set start ""
    foreach pin [lreverse [[$end path] pins]] {
      if {![sta::is_clock $pin]} {
        set start $pin
        break
      }
    }
    lappend lines [format "%10s  %-60s %s" [ns [$end slack]] \
      [expr {$start eq "" ? "(clock)" : [get_full_name $start]}] [get_full_name [$end pin]]]
  }
  return [join $lines \n]
}

file mkdir [file dirname $report]
close [open $report w]
write_report "Flat timing of $top_design with $tile_count tiles, mode $mode, corner $corner\n"
write_report "top netlist   $top_netlist\ntile netlist  $tile_netlist\ntop SPEF      $top_spef"
write_report "tile SPEF     $tile_spef\nSDC           $sdc\n"

# The full reports print the paths found for the tables, so each search runs
# once.  Path ends live only until the next search, so each set is written
# before the next is looked for.
proc write_paths {title ends} {
  write_report "==== $title\n\n[path_table $ends]\n"
  sta::redirect_file_append $::report
  sta::report_path_ends $ends
  sta::redirect_file_end
}

set options {-format full -fields {slew cap fanout} -digits 3}
sta::parse_report_path_options flat_timing options full 0

foreach {check delay} {setup max hold min} {
  set wns [sta::worst_slack_cmd $delay]
  set tns [sta::total_negative_slack_cmd $delay]
  set boundary_wns none

  set worst [find_timing_paths -path_delay $delay -group_path_count $path_count -sort_by_slack]
  write_paths "$check, worst paths" $worst
  set crossing [find_timing_paths -through $boundary -path_delay $delay -group_path_count $path_count -sort_by_slack]
  if {[llength $crossing]} {
    set boundary_wns [ns [[lindex $crossing 0] slack]]
  }
  write_paths "$check, worst paths across a tile boundary" $crossing

  # A mode that times no path at all has no finite worst slack
  if {$wns > 1e20} {
    judge 0 $check "no path is timed"
    continue
  }
  judge [expr {$wns >= 0.0}] $check \
    [format "WNS %8s ns  TNS %10s ns  boundary WNS %8s ns" [ns $wns] [ns $tns] $boundary_wns]
}

finish
