# ============================================================================
# floorplan_grid_fuser_compact.tcl : outline, cluster, strip and pins
# ============================================================================
source flow/common.tcl

# ------------------------------------------------------------------ Netlist
read_physical
read_timing {slow fast}
read_verilog $build_dir/synth.v
link_design $design
read_constraints $::env(SDC_FILE)
check_constraints

remove_buffers
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if { [string match $scan_flop_pattern [[$inst getMaster] getName]] } {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# ------------------------------------------------------------------ Areas
set dbu [$block getDbUnitsPerMicron]

proc box_area { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set top_macro_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == $tile_master } {
    set tile_area [expr {$tile_area + [box_area $inst]}]
  } elseif { [$master isBlock] } {
    set top_macro_area [expr {$top_macro_area + [box_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [box_area $inst]}]
  }
}
utl::info FLW 20 [format "cell area %.0f um2, macro area %.0f um2" $cell_area \
  [expr {$top_macro_area + $tile_area}]]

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
lassign [master_size [lindex $banks 0]] bank_width bank_height

# ------------------------------------------------------------------ Die
# The outline comes from the row count, where the released top derives it
# from the strip's utilization.  Tile origins and channels stay on the top's
# track grid.
set site_width 0.48
set row_height 3.78
set channel_x [expr {floor($tile_channel_um / 0.48) * 0.48}]
set channel_y [expr {floor($tile_channel_um / 0.42) * 0.42}]
set cluster_width  [expr {2.0 * $tile_width + $channel_x}]
set cluster_height [expr {2.0 * $tile_height + $channel_y}]

set margin_x [expr {ceil($core_margin_um / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin_um / $row_height) * $row_height}]
set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]
set core_width  [expr {ceil(($aspect_ratio * $die_height - 2.0 * $margin_x) / $site_width - 1e-9) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
if { $core_width < $cluster_width } {
  utl::error FLW 30 [format "core width %.2f um is below the cluster's %.2f um" $core_width $cluster_width]
}

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]

# ------------------------------------------------------------------ Tiles
# Tile t holds the cells with {wy[0], wx[0]} = t: x bit across, y bit up.
set cluster_left [expr {$core_left + floor(($core_width - $cluster_width) / 2.0 / 0.48) * 0.48}]
foreach inst $tiles {
  if { ![regexp {(\d+)$} [$inst getName] -> index] } {
    utl::error FLW 36 "cannot number tile [$inst getName]"
  }
  set x [expr {$cluster_left + ($index % 2) * ($tile_width + $channel_x)}]
  set y [expr {$core_bottom + ($index / 2) * ($tile_height + $channel_y)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $tile_orientation -exact
}
set cluster_right [expr {$cluster_left + $cluster_width}]
set cluster_top   [expr {$core_bottom + $cluster_height}]
set strip_bottom  [expr {$cluster_top + $channel_y}]
set strip_height  [expr {$core_top - $strip_bottom}]
if { $strip_height < $bank_height + $macro_halo_pins_um } {
  utl::error FLW 31 [format "strip of %.2f um holds no bank with its pin halo" $strip_height]
}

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
soft_blockage $cluster_left $middle_y $cluster_right [expr {$middle_y + $channel_y}]
if { $column_blockages } {
  soft_blockage $core_left $core_bottom $cluster_left $cluster_top
  soft_blockage $cluster_right $core_bottom $core_right $cluster_top
}

# ------------------------------------------------------------------ Macros
# Every macro is flush with the north core edge in R0, its pin row facing the
# strip's logic: tables at the west end, coarse banks at the centre with the
# north pins between them.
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

set halo_area 0.0
foreach {inst x y} $placements {
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {floor($y / 0.42) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation -exact
  lassign [master_size $inst] width height
  set x1 [expr {max($core_left, $x - $macro_halo_side_um)}]
  set x2 [expr {min($core_right, $x + $width + $macro_halo_side_um)}]
  odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round(($y - $macro_halo_pins_um) * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($y + $height) * $dbu)}]
  set halo_area [expr {$halo_area + ($x2 - $x1) * ($height + $macro_halo_pins_um)}]
}

cut_rows

# ------------------------------------------------------------------ Regions
# Free area is what placement may use: the strip and the row above the
# cluster less the macros with their halos, and the columns where open.
set above_area [expr {$core_width * ($strip_height + $channel_y)}]
set column_area [expr {($core_width - $cluster_width) * $cluster_height}]
set free_area [expr {$above_area - $halo_area}]
if { !$column_blockages } {
  set free_area [expr {$free_area + $column_area}]
}
utl::info FLW 23 [format "strip %.2f um high, columns %.2f um wide" $strip_height \
  [expr {$cluster_left - $core_left}]]
utl::info FLW 24 [format "free area %.0f um2, top cells at %.1f%% of it" $free_area \
  [expr {100.0 * $cell_area / $free_area}]]

# ------------------------------------------------------------------ Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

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
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------ Checks
set macro_count [check_macros]
utl::info FLW 21 [format "die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, %d macros" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $macro_count]
utl::info FLW 22 [format "utilization %.1f%% (cells and macros over core)" \
  [expr {100.0 * ($cell_area + $top_macro_area + $tile_area) / ($core_width * $core_height)}]]

save_checkpoint 2_floorplan
