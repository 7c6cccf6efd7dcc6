# ============================================================================
# floorplan_grid_fuser.tcl : tile cluster, top strip and block pins
# ============================================================================

# ------------------------------------------------------------------ Instances
proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set tiles  [instances_of $tile_master]
set tables [instances_of $table_master]
set banks  [instances_of $bank_master]
if { [llength $tiles] != 4 } {
  utl::error FLW 35 "expected 4 instances of $tile_master, found [llength $tiles]"
}
lassign [master_size [lindex $tiles 0]] tile_width tile_height

# ------------------------------------------------------------------ Die
# Tile origins sit on the top's track grid (0.48 um across, 0.42 um up), and
# the channels are rounded down to it so that they stay within 40 um.
set channel_x [expr {floor($tile_channel_um / 0.48) * 0.48}]
set channel_y [expr {floor($tile_channel_um / 0.42) * 0.42}]
set cluster_width  [expr {2.0 * $tile_width + $channel_x}]
set cluster_height [expr {2.0 * $tile_height + $channel_y}]

set margin_x [expr {ceil($core_margin_um / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin_um / $row_height) * $row_height}]

# The strip is sized from the top's own cells and macros at its own
# utilization, and never below one bank with its pin halo or the west pins.
set own_area [expr {$cell_area + $macro_area - 4.0 * $tile_width * $tile_height}]
set west_pins 0
foreach pattern [dict get $pin_edges west] {
  incr west_pins [llength [get_ports -quiet $pattern]]
}
lassign [master_size [lindex $banks 0]] bank_width bank_height
set strip_height [expr {max($own_area / $strip_utilization / $cluster_width,
                            $bank_height + $macro_halo_pins_um + $channel_y,
                            $pin_pitch_um * $west_pins)}]
set needed_height [expr {$cluster_height + $channel_y + $strip_height}]

# The die is as wide as the cluster unless the aspect ratio asks for more.
set core_height [expr {($cluster_width + 2.0 * $margin_x) / $aspect_ratio - 2.0 * $margin_y}]
if { $core_height < $needed_height } {
  set core_height $needed_height
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]
set core_width  [expr {ceil(($aspect_ratio * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]

# ------------------------------------------------------------------ Tiles
# Tile t holds the cells with {wy[0], wx[0]} = t, so the cluster keeps the
# map's own layout: x bit across, y bit up, all in R0.
set cluster_left [expr {$core_left + floor(($core_width - $cluster_width) / 2.0 / 0.48) * 0.48}]
foreach inst $tiles {
  if { ![regexp {(\d+)$} [$inst getName] -> index] } {
    utl::error FLW 36 "cannot number tile [$inst getName]"
  }
  set x [expr {$cluster_left + ($index % 2) * ($tile_width + $channel_x)}]
  set y [expr {$core_bottom + ($index / 2) * ($tile_height + $channel_y)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}
set cluster_top [expr {$core_bottom + $cluster_height}]
set strip_bottom [expr {$cluster_top + $channel_y}]

# Soft blockages keep global placement out of the channels and off the
# sides of the cluster, where the top has no logic of its own.
proc soft_blockage { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
set middle_x [expr {$cluster_left + $tile_width}]
set middle_y [expr {$core_bottom + $tile_height}]
soft_blockage $middle_x $core_bottom [expr {$middle_x + $channel_x}] $cluster_top
soft_blockage $cluster_left $middle_y [expr {$cluster_left + $cluster_width}] [expr {$middle_y + $channel_y}]
if { $cluster_left > $core_left } {
  soft_blockage $core_left $core_bottom $cluster_left $cluster_top
  soft_blockage [expr {$cluster_left + $cluster_width}] $core_bottom $core_right $cluster_top
}

# ------------------------------------------------------------------ Macros
# Every macro is flush with the north core edge in R0, so its pin row faces
# the strip's logic.  Tables go to the west end beside the rasterizers, the
# coarse banks to the centre with the north pins between them.
set north_pins 0
foreach pattern [dict get $pin_edges north] {
  incr north_pins [llength [get_ports -quiet $pattern]]
}
set bank_gap [expr {max($pin_pitch_um * $north_pins + 2.0 * $macro_halo_side_um, $macro_gap_um)}]
set centre [expr {($core_left + $core_right) / 2.0}]

set placements {}
set x $core_left
foreach inst $tables {
  lassign [master_size $inst] width height
  lappend placements $inst $x [expr {$core_top - $height}]
  set x [expr {$x + $width + $macro_gap_um}]
}
set x [expr {$centre - $bank_gap / 2.0 - $bank_width}]
foreach inst $banks {
  lappend placements $inst $x [expr {$core_top - $bank_height}]
  set x [expr {$x + $bank_width + $bank_gap}]
}

set block [ord::get_db_block]
foreach {inst x y} $placements {
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {floor($y / 0.42) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  lassign [master_size $inst] width height
  set x1 [expr {max($core_left, $x - $macro_halo_side_um)}]
  set x2 [expr {min($core_right, $x + $width + $macro_halo_side_um)}]
  odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round(($y - $macro_halo_pins_um) * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($y + $height) * $dbu)}]
}

cut_rows

# ------------------------------------------------------------------ Pins
set grouped {}
foreach {edge patterns} $pin_edges {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  switch $edge {
    west  { set region [format left:%.2f-%.2f $strip_bottom $core_top] }
    east  { set region [format right:%.2f-%.2f $strip_bottom $core_top] }
    north {
      set gap_left  [expr {$centre - $bank_gap / 2.0 + $macro_halo_side_um}]
      set gap_right [expr {$centre + $bank_gap / 2.0 - $macro_halo_side_um}]
      set region [format top:%.2f-%.2f $gap_left $gap_right]
    }
  }
  set_io_pin_constraint -pin_names $ports -region $region
  utl::info FLW 37 [format "%-6s %3d pins at %s" $edge [llength $ports] $region]
  lappend grouped {*}$ports
}
foreach port [get_ports *] {
  if { [lsearch -exact $grouped [get_full_name $port]] < 0 } {
    utl::error FLW 38 "port [get_full_name $port] has no edge"
  }
}
