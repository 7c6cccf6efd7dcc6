# ============================================================================
# tile_input_antennas.tcl : antenna ratios of the top's nets into tiles
# ============================================================================
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top_def   $::env(TOP_DEF)
set tile_lef  $::env(TILE_LEF)
set out_dir   $::env(OUT_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
file mkdir $out_dir

# ------------------------------------------------------------------ Layout
# The DEF is read against the given tile LEF, so that the tile instances
# take its pins' antenna areas.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $::env(KIT_DIR)/lef/*.lef]] {
  read_lef $lef
}
read_lef $tile_lef
read_def $top_def
set block [ord::get_db_block]

# ------------------------------------------------------------------ Tile inputs
# Names are compared without the DEF's escapes, which the report leaves in.
proc plain { name } {
  return [string map {\\ {}} $name]
}

set tile_nets {}
set diodes {}
set protected {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "grid_tile" } {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] ni {POWER GROUND}
           && [$iterm getNet] != "NULL" } {
        lappend tile_nets [plain [[$iterm getNet] getName]]
      }
    }
  } elseif { [string match block_antenna_* [$inst getName]] } {
    lappend diodes $inst
    set net [[$inst findITerm A] getNet]
    if { $net != "NULL" } {
      lappend protected [plain [$net getName]]
    }
  }
}
set tile_nets [lsort -unique $tile_nets]
set protected [lsort -unique $protected]
set bare [lmap net $tile_nets {
  if { [lsearch -exact -sorted $protected $net] >= 0 } continue
  set net
}]
puts [format "tile_input_antennas: %d nets into tile inputs, %d diodes beside the tiles, %d nets without one (%s)" \
  [llength $tile_nets] [llength $diodes] [llength $bare] [join $bare {, }]]

# Violating nets of a check_antennas report, with the worst ratio over its
# limit on each
proc violations { report } {
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set found [dict create]
  set net ""
  set ratio 0.0
  set layer ""
  foreach line $lines {
    if { [regexp {^Net:\s+(\S+)} $line -> net] } {
      set net [plain $net]
    } elseif { [regexp {^\s+Layer:\s+(\S+)} $line -> name] } {
      set layer $name
    } elseif { [regexp {area ratio:\s+([0-9.]+)} $line -> value] } {
      set ratio $value
    } elseif { [regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> limit] } {
      set over [expr {$limit > 0 ? $ratio / $limit : 0}]
      if { ![dict exists $found $net] || $over > [lindex [dict get $found $net] 0] } {
        dict set found $net [list $over $ratio $limit $layer]
      }
    }
  }
  return $found
}

proc summary { label report } {
  set count [check_antennas -report_file $report]
  set found [violations $report]
  set handle [open [file rootname $report].nets w]
  puts $handle [join [lsort [dict keys $found]] \n]
  close $handle
  set into 0
  set worst {0 0 0 -}
  dict for {net values} $found {
    if { [lsearch -exact -sorted $::tile_nets $net] >= 0 } {
      incr into
      if { [lindex $values 0] > [lindex $worst 0] } {
        set worst [list {*}$values $net]
      }
    }
  }
  set line [format "%-15s %4d nets break the ratio, %4d of them into tile inputs" $label $count $into]
  if { $into > 0 } {
    lassign $worst over ratio limit layer net
    append line [format ", worst %.1f against %.1f on %s (%s)" $ratio $limit $layer $net]
  }
  puts $line
}

# ------------------------------------------------------------------ Checks
summary "with diodes" $out_dir/with_diodes.rpt
foreach diode $diodes {
  [$diode findITerm A] disconnect
}
summary "without diodes" $out_dir/without_diodes.rpt
