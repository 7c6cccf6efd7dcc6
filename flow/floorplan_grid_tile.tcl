# ============================================================================
# floorplan_grid_tile.tcl : tile die, bank corners and port slots
# ============================================================================

# ------------------------------------------------------------------ Die
# The outline was fixed at RTL freeze as the die of the set aspect ratio whose
# core, inside the margin, held the cells and banks at the starting
# utilization.  That height is kept, and the utilization that today's cells
# give is reported.
set margin $core_margin_um
set height $die_height_um
set a $aspect_ratio

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $bank_master } {
    lappend banks $inst
  }
}
if { [llength $banks] != 4 } {
  utl::error FLW 30 "expected 4 instances of $bank_master, found [llength $banks]"
}
set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]

# The port gap between the north banks needs its own width at least.
set port_count [llength [get_ports *]]
set port_gap [expr {2.0 * $bank_halo_side_um + $pin_pitch_um * $port_count}]
set min_width [expr {2.0 * ($bank_width + $margin) + $port_gap}]
if { $a * $height < $min_width } {
  utl::warn FLW 31 "die widened to $min_width um to fit the banks and ports"
  set height [expr {$min_width / $a}]
}

# Margins are whole sites and rows so that the core keeps the cell grid.
set margin_x    [expr {ceil($margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($margin / $row_height) * $row_height}]
set core_rows   [expr {int(ceil(($height - 2.0 * $margin_y) / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]
set core_width  [expr {ceil(($a * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ------------------------------------------------------------------ Banks
# Banks go to the core corners in name order.  All pins of a bank lie on its
# bottom edge, so the north pair stays R0 and the south pair is mirrored
# (MX) to turn every pin row toward the logic band in the middle.
set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]
set west_x      $core_left
set east_x      [expr {$core_right - $bank_width}]
set north_y     [expr {$core_top - $bank_height}]
set south_y     $core_bottom

set corners [list \
  [list $west_x $north_y R0] [list $east_x $north_y R0] \
  [list $west_x $south_y MX] [list $east_x $south_y MX]]

set bank_names [lsort [lmap inst $banks {$inst getName}]]
foreach name $bank_names corner $corners {
  lassign $corner x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Halo blockages: the pin side faces the band, the inner side the gap.
foreach name $bank_names corner $corners {
  lassign $corner x y orientation
  set x1 [expr {$x == $west_x ? $x : $x - $bank_halo_side_um}]
  set x2 [expr {$x == $west_x ? $x + $bank_width + $bank_halo_side_um : $x + $bank_width}]
  if { $orientation == "R0" } {
    set y1 [expr {$y - $bank_halo_pins_um}]
    set y2 [expr {$y + $bank_height}]
  } else {
    set y1 $y
    set y2 [expr {$y + $bank_height + $bank_halo_pins_um}]
  }
  odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

cut_rows

# ------------------------------------------------------------------ Ports
# Every port goes to the north edge between the north banks, one slot per
# interface in the order listed, each slot sized by its pin count.
set gap_left  [expr {$west_x + $bank_width + $bank_halo_side_um}]
set gap_right [expr {$east_x - $bank_halo_side_um}]
set grouped {}
set group_ports {}
foreach {interface patterns} $pin_groups {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  if { $ports == {} } {
    utl::error FLW 32 "interface $interface has no ports"
  }
  lappend group_ports $interface $ports
  lappend grouped {*}$ports
}
foreach port [get_ports *] {
  if { [lsearch -exact $grouped [get_full_name $port]] < 0 } {
    utl::error FLW 33 "port [get_full_name $port] belongs to no interface"
  }
}

set slot_left $gap_left
foreach {interface ports} $group_ports {
  set slot_width [expr {($gap_right - $gap_left) * [llength $ports] / [llength $grouped]}]
  set slot_right [expr {$slot_left + $slot_width}]
  set_io_pin_constraint -pin_names $ports -region [format top:%.2f-%.2f $slot_left $slot_right]
  utl::info FLW 34 [format "%-8s %3d pins at x %.1f to %.1f" $interface [llength $ports] $slot_left $slot_right]
  set slot_left $slot_right
}
