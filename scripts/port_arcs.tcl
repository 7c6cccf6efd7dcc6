# ============================================================================
# port_arcs.tcl : flat setup and clock-to-output at the block's ports
# ============================================================================
set mode          $::env(ARCS_MODE)
set corner        $::env(ARCS_CORNER)
set cell_dir      $::env(ARCS_CELL_DIR)
set macro_dir     $::env(ARCS_MACRO_DIR)
set output        $::env(ARCS_OUTPUT)
set inputs        $::env(ARCS_INPUTS)
set outputs       $::env(ARCS_OUTPUTS)

set cell_corners  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
suppress_msg 1212

# ------------------------------------------------------------------ Design
# Both levels from their netlists and sign-off's extraction, read as
# flat_timing reads them
read_liberty $cell_dir/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach lib [lsort [glob $macro_dir/*_[dict get $macro_corners $corner].lib]] {
  read_liberty $lib
}
read_verilog $::env(ARCS_TILE_NETLIST)
read_verilog $::env(ARCS_TOP_NETLIST)
link_design -no_black_boxes grid_fuser

set tiles {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] eq "grid_tile" } {
    lappend tiles [get_full_name $cell]
  }
}
if { [llength $tiles] != 4 } {
  error "[llength $tiles] tile instances linked, not 4"
}

proc read_parasitics { file args } {
  set handle [open $file]
  set divider /
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [regexp {^\*D_NET} $line] } {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

proc read_all_parasitics {} {
  read_parasitics $::env(ARCS_TOP_SPEF)
  foreach tile $::tiles {
    read_parasitics $::env(ARCS_TILE_SPEF) -path $tile
  }
}

read_all_parasitics
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ARCS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_all_parasitics

# ------------------------------------------------------------------ Paths
# Times are read from the full report: the port's arrival, the data arrival,
# the clock edges and network delays, the clock uncertainty and the slack.
# The summary below the path repeats the data arrival, negated.
proc path_figures { args } {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay max -format full -digits 4 -fields {slew}
  set text [sta::redirect_string_end]
  set figures [dict create edges {} latencies {} uncertainty 0.0]
  foreach line [split $text \n] {
    set numbers [regexp -all -inline {\-?[0-9]+\.[0-9]+} $line]
    if { [string match "*input external delay*" $line] } {
      dict set figures port [lindex $numbers end]
    } elseif { [string match "*data arrival time*" $line] && ![dict exists $figures arrival] } {
      dict set figures arrival [lindex $numbers 0]
    } elseif { [string match "*clock network delay*" $line] } {
      dict lappend figures latencies [lindex $numbers 0]
    } elseif { [regexp {clock \S+ \((rise|fall) edge\)} $line] } {
      dict lappend figures edges [lindex $numbers end]
    } elseif { [string match "*clock uncertainty*" $line] } {
      dict set figures uncertainty [expr {-[lindex $numbers 0]}]
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] } {
      dict set figures slack $slack
    } elseif { [regexp {^Startpoint: (\S+)} $line -> start] } {
      dict set figures start $start
    } elseif { [regexp {^Endpoint: (\S+)} $line -> end] } {
      dict set figures end $end
    }
  }
  foreach key {arrival slack start end} {
    if { ![dict exists $figures $key] } {
      puts $text
      error "no $key in the report of [get_full_name [lindex $args 1]]"
    }
  }
  return $figures
}

set handle [open $output w]
puts $handle [join {kind port start end port_arrival data_arrival clock_edge clock_latency uncertainty slack} \t]
foreach port $inputs {
  set figures [path_figures -from [get_ports $port]]
  if { ![dict exists $figures port] } {
    error "no input delay on $port"
  }
  puts $handle [join [list setup $port [dict get $figures start] [dict get $figures end] \
    [dict get $figures port] [dict get $figures arrival] [lindex [dict get $figures edges] end] \
    [lindex [dict get $figures latencies] end] [dict get $figures uncertainty] [dict get $figures slack]] \t]
}
foreach port $outputs {
  set figures [path_figures -to [get_ports $port]]
  puts $handle [join [list output $port [dict get $figures start] [dict get $figures end] \
    0.0 [dict get $figures arrival] [lindex [dict get $figures edges] 0] \
    [lindex [dict get $figures latencies] 0] [dict get $figures uncertainty] [dict get $figures slack]] \t]
}
close $handle
puts "port_arcs: [expr {[llength $inputs] + [llength $outputs]}] ports written to $output"
