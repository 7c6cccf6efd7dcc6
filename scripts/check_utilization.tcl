# ============================================================================
# check_utilization.tcl : cell and macro area over the core
# ============================================================================

set level     $::env(CHECK_LEVEL)
set settings  $::env(CHECK_SETTINGS)
set databases $::env(CHECK_DATABASES)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Only the tile's starting utilization, at the floorplan, has a limit. The
# other figures are reported.
set targets [dict create grid_tile 0.52 grid_fuser {} grid_fuser_compact {}]
set tolerance 0.01
set start_stage 2_floorplan

# Physical cells added by the flow hold no logic and are left out
set physical_types    {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_patterns {sg13g2_fill_* sg13g2_decap_*}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set misses 0

proc line {verdict item text} {
  puts [format "%-4s  %-12s %s" $verdict $item $text]
}

proc judge {ok item text} {
  if {!$ok} {
    incr ::misses
  }
  line [expr {$ok ? "PASS" : "FAIL"}] $item $text
}

proc grouped {value} {
  set text [format "%.0f" $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

if {![dict exists $targets $level]} {
  judge 0 level "no targets for level $level"
  puts "check_utilization: $misses misses"
  exit 1
}
set target [dict get $targets $level]

# The derivative's databases hold the released top's design
set design [expr {$level eq "grid_fuser_compact" ? "grid_fuser" : $level}]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
# Read in an interpreter of its own, so that its names cannot overwrite
# this script's
if {$target ne ""} {
  set reader [interp create]
  if {[catch {$reader eval [list source $settings]} message]} {
    judge 0 settings "cannot read $settings: $message"
  } elseif {![$reader eval {info exists core_utilization}]} {
    judge 0 settings "core_utilization is not set in $settings"
  } else {
    set value [$reader eval {set core_utilization}]
    judge [expr {[string is double -strict $value] && abs($value - $target) < 1e-6}] settings \
      "core_utilization $value in $settings (target $target)"
  }
}

# ----------------------------------------------------------------------------
# Regions of a top
# ----------------------------------------------------------------------------
# The top's cells by where their centres lie: above the tile cluster (the
# strip and the row over the cluster), in the columns beside it, and in the
# channels between the tiles.  Free area is a region less its hard blockages,
# which cover the macros with their halos.
proc overlap {box x1 y1 x2 y2} {
  set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc report_regions {block stage} {
  set dbu [$block getDbUnitsPerMicron]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "grid_tile"} {
      lappend tiles [$inst getBBox]
    }
  }
  if {[llength $tiles] == 0} {
    return
  }
  set placed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      incr placed
    }
  }
  if {$placed == 0} {
    line NOTE region "$stage: no cell is placed yet"
    return
  }
  set core [$block getCoreArea]
  set left   [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
  set right  [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $tiles {$box yMin}]]
  set top    [tcl::mathfunc::max {*}[lmap box $tiles {$box yMax}]]
  set regions [list \
    above   [list [list [$core xMin] $top [$core xMax] [$core yMax]]] \
    columns [list [list [$core xMin] [$core yMin] $left $top] [list $right [$core yMin] [$core xMax] $top]] \
    channels [list [list $left $bottom $right $top]]]

  foreach {name boxes} $regions {
    set area 0.0
    set blocked 0.0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
      foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
          set blocked [expr {$blocked + [overlap [$blockage getBBox] $x1 $y1 $x2 $y2]}]
        }
      }
      if {$name eq "channels"} {
        foreach tile $tiles {
          set blocked [expr {$blocked + [overlap $tile $x1 $y1 $x2 $y2]}]
        }
      }
    }
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in $::physical_types} continue
      set physical 0
      foreach pattern $::physical_patterns {
        if {[string match $pattern [$master getName]]} {
          set physical 1
        }
      }
      if {$physical || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach region $boxes {
        lassign $region x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
          set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
          incr count
          break
        }
      }
    }
    set free [expr {($area - $blocked) / $dbu / $dbu}]
    set share [expr {$free > 0 ? 100.0 * $cells / $dbu / $dbu / $free : 0.0}]
    line NOTE region [format "%s: %-8s %d cells, %s um2 over %s um2 free (%.1f%%)" $stage $name $count \
      [grouped [expr {$cells / $dbu / $dbu}]] [grouped $free] $share]
  }
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
set started 0
foreach path $databases {
  set stage [file rootname [file tail $path]]
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    judge 0 utilization "cannot read $path: $message"
    odb::dbDatabase_destroy $db
    continue
  }
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  if {[$block getName] ne $design} {
    judge 0 utilization "$path holds [$block getName], not $design"
  }

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set macros 0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kept 1
    if {[$master getType] in $physical_types} {
      set kept 0
    }
    foreach pattern $physical_patterns {
      if {[string match $pattern [$master getName]]} {
        set kept 0
      }
    }
    if {!$kept} {
      incr physical
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  report_regions $block $stage

  if {$core_area <= 0.0} {
    judge 0 utilization "$stage: no core area in $path"
  } else {
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    set text [format "%s: %.1f%%, %s um2 of cells and %s um2 of %d macros over %s um2 of core, %d physical cells left out" \
      $stage [expr {100.0 * $utilization}] [grouped $cell_area] [grouped $macro_area] $macros \
      [grouped $core_area] $physical]
    if {$target ne "" && $stage eq $start_stage} {
      set started 1
      judge [expr {abs($utilization - $target) <= $tolerance + 1e-9}] utilization \
        [format "%s (limit %.0f%% +/- %.0f point)" $text [expr {100.0 * $target}] [expr {100.0 * $tolerance}]]
    } else {
      line NOTE utilization "$text (reported)"
    }
  }
  odb::dbDatabase_destroy $db
}

if {$target ne "" && !$started} {
  judge 0 utilization "no $start_stage database given, so the starting utilization is not measured"
}

puts "check_utilization: $misses misses"
