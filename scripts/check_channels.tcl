# ============================================================================
# check_channels.tcl : channel widths between the top's tiles
# ============================================================================

set database $::env(CHECK_DATABASE)

set tile_master grid_tile
set tile_count  4
set limit_um    40.0

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set misses 0

proc judge {ok item text} {
  if {!$ok} {
    incr ::misses
  }
  puts [format "%-4s  %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

proc finish {} {
  puts "check_channels: $::misses misses"
  exit [expr {$::misses ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
if {[catch {read_db $database} message]} {
  judge 0 database "cannot read $database: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
  }
}
judge [expr {[llength $tiles] == $tile_count}] tiles \
  "[llength $tiles] instances of $tile_master in [$block getName] (expected $tile_count)"
set unplaced [lmap tile $tiles {
  if {[$tile isPlaced]} continue
  $tile getName
}]
if {[llength $unplaced]} {
  judge 0 tiles "unplaced: [join $unplaced {, }]"
}
if {[llength $tiles] != $tile_count || [llength $unplaced]} {
  finish
}

# ----------------------------------------------------------------------------
# Neighbours
# ----------------------------------------------------------------------------
# Two tiles are neighbours across a vertical channel when their y spans
# overlap, and up a horizontal channel when their x spans do. The channel
# width is the distance between the facing edges.
set across {}
set up {}
foreach first $tiles {
  foreach second $tiles {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    if {$y_overlap > 0 && $x_overlap > 0} {
      judge 0 overlap "[$first getName] and [$second getName] overlap"
    } elseif {$y_overlap > 0} {
      lassign [expr {[$a xMin] < [$b xMin] ? [list $first $second] : [list $second $first]}] west east
      lappend across [list $west $east [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    } elseif {$x_overlap > 0} {
      lassign [expr {[$a yMin] < [$b yMin] ? [list $first $second] : [list $second $first]}] south north
      lappend up [list $south $north [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    }
  }
}

# A 2 x 2 cluster has two channels each way
judge [expr {[llength $across] == 2 && [llength $up] == 2}] cluster \
  "[llength $across] vertical and [llength $up] horizontal channels between facing tiles (expected 2 and 2)"

foreach {kind pairs} [list across $across up $up] {
  foreach pair $pairs {
    lassign $pair near far width
    set width_um [expr {double($width) / $dbu}]
    judge [expr {$width_um <= $limit_um + 1e-9}] channel \
      [format "%s to %s %s: %.2f um (limit %.0f um)" [$near getName] [$far getName] $kind $width_um $limit_um]
  }
}

finish
