# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================

set level     $::env(CHECK_LEVEL)
set settings  $::env(CHECK_SETTINGS)
set floorplan $::env(CHECK_FLOORPLAN)
set placed    $::env(CHECK_PLACED)
set stage     $::env(CHECK_STAGE)
set settings_only [expr {$placed eq ""}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set bank_master  RM_IHPSG13_2P_512x32_c2_bm_bist
set tile_master  grid_tile
set targets [dict create \
  grid_tile  [dict create aspect 1.5 utilization 0.52 top_layer Metal5    chains 2] \
  grid_fuser [dict create aspect 1.3 utilization {}   top_layer TopMetal1 chains 12 own_chains 4 tiles 4] \
  grid_fuser_compact \
             [dict create aspect 1.3 utilization {}   top_layer TopMetal1 chains 12 own_chains 4 tiles 4 \
                          die_area_um2 10400000 design grid_fuser]]
set aspect_tolerance      0.01
set utilization_tolerance 0.02
set channel_limit_um      40.0

# Block pins by edge
set edge_patterns {
  west  {radar_* lidar_* ego_*}
  east  {query_*}
  north {ahb_* clk_map hclk map_rst_n hresetn scan_*}
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set misses 0
set open_rows {}
set used_rows {}

# Open items of this check stand in the pending list as
# check_floorplan/LEVEL/ITEM, each with its reason.
if {[file readable $::env(CHECK_PENDING)]} {
  set handle [open $::env(CHECK_PENDING)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^check_floorplan/([^/\s]+)/(\S+)\s+(.*\S)} $line -> row_level row_item reason]
        && $row_level eq $level} {
      dict set open_rows $row_item $reason
    }
  }
  close $handle
}

proc pass {item text} {
  puts [format "PASS  %-14s %s" $item $text]
}

proc miss {item text} {
  if {[dict exists $::open_rows $item]} {
    dict set ::used_rows $item 1
    puts [format "OPEN  %-14s %s \[open: %s\]" $item $text [dict get $::open_rows $item]]
    return
  }
  incr ::misses
  puts [format "FAIL  %-14s %s" $item $text]
}

proc judge {ok item text} {
  if {$ok} {
    pass $item $text
  } else {
    miss $item $text
  }
}

proc some {names {count 4}} {
  set shown [lrange $names 0 [expr {$count - 1}]]
  set rest [expr {[llength $names] - [llength $shown]}]
  return [expr {$rest > 0 ? "[join $shown {, }] and $rest more" : [join $shown {, }]}]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

if {![dict exists $targets $level]} {
  miss level "no targets for level $level"
  puts "check_floorplan: $misses misses"
  exit 1
}
set target [dict get $targets $level]
set design [expr {[dict exists $target design] ? [dict get $target design] : $level}]
set top_level [dict exists $target tiles]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
# The settings are read in an interpreter of their own, so that their names
# cannot overwrite this script's.
set reader [interp create]
if {[catch {$reader eval [list source $settings]} message]} {
  miss settings "cannot read $settings: $message"
}

proc setting {name} {
  if {[$::reader eval [list info exists $name]]} {
    return [$::reader eval [list set $name]]
  }
  miss settings "$name is not set in $::settings"
  return {}
}

set aspect_setting [setting aspect_ratio]
if {$aspect_setting ne ""} {
  judge [expr {abs($aspect_setting - [dict get $target aspect]) < 1e-6}] settings \
    "aspect_ratio $aspect_setting (target [dict get $target aspect])"
}

if {[dict get $target utilization] ne ""} {
  set utilization_setting [setting core_utilization]
  if {$utilization_setting ne ""} {
    judge [expr {abs($utilization_setting - [dict get $target utilization]) < 1e-6}] settings \
      "core_utilization $utilization_setting (target [dict get $target utilization])"
  }
}

set layer_setting [setting max_routing_layer]
if {$layer_setting ne ""} {
  judge [expr {$layer_setting eq [dict get $target top_layer]}] settings \
    "max_routing_layer $layer_setting (target [dict get $target top_layer])"
}

if {$level eq "grid_tile"} {
  # scan_chains is a count, or a list of chain bits by clock
  set chain_setting [setting scan_chains]
  if {$chain_setting ne ""} {
    set chain_total 0
    if {[string is integer -strict $chain_setting]} {
      set chain_total $chain_setting
    } else {
      foreach {clock bits} $chain_setting {
        incr chain_total [llength $bits]
      }
    }
    judge [expr {$chain_total == [dict get $target chains]}] settings \
      "scan_chains [string trim [regsub -all {\s+} $chain_setting { }]], $chain_total chains (target [dict get $target chains])"
  }
  set halo_pins [setting bank_halo_pins_um]
  set halo_side [setting bank_halo_side_um]
  set master_setting [setting bank_master]
  if {$master_setting ne ""} {
    judge [expr {$master_setting eq $bank_master}] settings "bank_master $master_setting"
  }
}

if {$top_level} {
  set channel_setting [setting tile_channel_um]
  if {$channel_setting ne ""} {
    judge [expr {$channel_setting <= $channel_limit_um}] settings \
      "tile_channel_um $channel_setting (at most $channel_limit_um)"
  }

  # The block constraints time scan bit 11 against hclk and the rest against
  # clk_map, so the top's own chains must keep that split.
  set chain_setting [setting scan_chains]
  if {$chain_setting ne ""} {
    set by_clock [dict create clk_map {} hclk {}]
    foreach {clock bits} $chain_setting {
      dict set by_clock $clock [lsort -integer $bits]
    }
    judge [expr {[dict get $by_clock clk_map] eq {8 9 10} && [dict get $by_clock hclk] eq {11}}] settings \
      "scan_chains clk_map {[dict get $by_clock clk_map]} hclk {[dict get $by_clock hclk]} (target clk_map {8 9 10} hclk {11})"
  }
  set halo_pins [setting macro_halo_pins_um]
  set halo_side [setting macro_halo_side_um]

  set edge_setting [setting pin_edges]
  if {$edge_setting ne ""} {
    set same 1
    dict for {edge patterns} $edge_patterns {
      if {![dict exists $edge_setting $edge] || [lsort [dict get $edge_setting $edge]] ne [lsort $patterns]} {
        set same 0
      }
    }
    judge [expr {$same && [dict size $edge_setting] == [dict size $edge_patterns]}] settings \
      "pin_edges [string trim [regsub -all {\s+} $edge_setting { }]]"
  }
}

# An outline given by rows is judged from the settings alone, as the floorplan
# stage computes it: whole rows, and the width rounded up to whole sites.
if {[dict exists $target die_area_um2]} {
  set rows [setting core_rows]
  set margin [setting core_margin_um]
  if {$rows ne "" && $margin ne "" && $aspect_setting ne ""} {
    set margin_x [expr {ceil($margin / 0.48) * 0.48}]
    set margin_y [expr {ceil($margin / 3.78) * 3.78}]
    set planned_height [expr {$rows * 3.78 + 2.0 * $margin_y}]
    set planned_width [expr {ceil(($aspect_setting * $planned_height - 2.0 * $margin_x) / 0.48 - 1e-9) * 0.48 + 2.0 * $margin_x}]
    set planned_area [expr {$planned_width * $planned_height}]
    set limit [dict get $target die_area_um2]
    judge [expr {$planned_area <= $limit}] settings \
      [format "core_rows %d: die %.2f x %.2f um, %.0f um2 (at most %.0f)" \
        $rows $planned_width $planned_height $planned_area $limit]
  }
  foreach name {tile_orientation macro_orientation} {
    set orientation [setting $name]
    if {$orientation ne ""} {
      judge [expr {$orientation eq "R0"}] settings "$name $orientation (target R0)"
    }
  }
}

if {$settings_only} {
  puts "check_floorplan: $misses misses in $level settings"
  exit [expr {$misses > 0}]
}

# ----------------------------------------------------------------------------
# Floorplan database
# ----------------------------------------------------------------------------
# Utilization is measured where the flow sets it, before placement adds
# buffers and before the grid adds physical cells.
if {[dict get $target utilization] ne ""} {
  set floorplan_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $floorplan_db $floorplan} message]} {
    miss utilization "cannot read $floorplan: $message"
  } else {
    set block [[$floorplan_db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$used / $core_area}]
    set wanted [dict get $target utilization]
    judge [expr {abs($utilization - $wanted) <= $utilization_tolerance}] utilization \
      [format "%.1f%% of %.0f um2 core in %s (target %.0f%% within %.0f points)" \
        [expr {100.0 * $utilization}] $core_area [file tail $floorplan] \
        [expr {100.0 * $wanted}] [expr {100.0 * $utilization_tolerance}]]
  }
  odb::dbDatabase_destroy $floorplan_db
}

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
if {[catch {read_db $placed} message]} {
  miss database "cannot read $placed: $message"
  puts "check_floorplan: $misses misses"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {[$block getName] ne $design} {
  miss database "$placed holds [$block getName], not $design"
}

# Supply pins are the grid's and are judged by sign-off
set signal_ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]

# Die outline
set aspect [expr {$die_width / $die_height}]
set wanted [dict get $target aspect]
judge [expr {abs($aspect / $wanted - 1.0) <= $aspect_tolerance}] aspect \
  [format "die %.2f x %.2f um, %.4f:1 (target %.1f:1 within %.0f%%)" \
    $die_width $die_height $aspect $wanted [expr {100.0 * $aspect_tolerance}]]
if {[dict exists $target die_area_um2]} {
  set limit [dict get $target die_area_um2]
  judge [expr {$die_width * $die_height <= $limit}] aspect \
    [format "die %.0f um2 (at most %.0f)" [expr {$die_width * $die_height}] $limit]
}

# Instances by kind
set banks {}
set tiles {}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] eq $bank_master} {
      lappend banks $inst
    }
    if {[$master getName] eq $tile_master} {
      lappend tiles $inst
    }
  } else {
    lappend cells $inst
  }
}
set unplaced [lmap inst [concat $macros $cells] {
  if {[$inst isPlaced]} continue
  $inst getName
}]
judge [expr {[llength $unplaced] == 0}] placement \
  "[llength $unplaced] of [llength [concat $macros $cells]] instances unplaced[expr {[llength $unplaced] ? ": [some $unplaced]" : ""}]"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A macro's keep-out reaches pins_um beyond its pin row (the bottom edge in R0
# and MY, the top edge in MX and R180) and side_um beyond each named side.
# Every database must carry it as a hard blockage or a halo. Cells are held
# to it only once detailed placement has legalized the rows, because global
# placement and its repair buffers still overlap blockages.
proc check_keep_out {macro pins_um side_um sides} {
  global block dbu cells stage
  set pins_dbu [expr {round($pins_um * $dbu)}]
  set side_dbu [expr {round($side_um * $dbu)}]
  set box [$macro getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y1 [$box yMin]
  set y2 [$box yMax]
  if {"west" in $sides} {
    set x1 [expr {$x1 - $side_dbu}]
  }
  if {"east" in $sides} {
    set x2 [expr {$x2 + $side_dbu}]
  }
  # A keep-out ends at the core edge, where no cell can be placed anyway
  set core [$block getCoreArea]
  set x1 [expr {max($x1, [$core xMin])}]
  set x2 [expr {min($x2, [$core xMax])}]

  set bottom_pins [expr {[$macro getOrient] in {R0 MY}}]
  if {$bottom_pins} {
    set y1 [expr {$y1 - $pins_dbu}]
  } else {
    set y2 [expr {$y2 + $pins_dbu}]
  }

  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {![$blockage isSoft] && [$blocked xMin] <= $x1 && [$blocked yMin] <= $y1
        && [$blocked xMax] >= $x2 && [$blocked yMax] >= $y2} {
      set covered 1
    }
  }
  set halo [$macro getHalo]
  if {$halo ne "NULL" && ![$halo isSoft]} {
    set enough [expr {($bottom_pins ? [$halo yMin] : [$halo yMax]) >= $pins_dbu}]
    foreach side $sides {
      set width [expr {$side eq "west" ? [$halo xMin] : [$halo xMax]}]
      set enough [expr {$enough && $width >= $side_dbu}]
    }
    set covered [expr {$covered || $enough}]
  }
  judge $covered keep-out \
    [format "%s: %s %.0f um at the pin row and %.0f um to the %s" [$macro getName] \
      [expr {$covered ? "blocked" : "no hard blockage or halo covers"}] $pins_um $side_um [join $sides " and "]]

  set inside {}
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      lappend inside [$cell getName]
    }
  }
  set text [format "%s: %d cells inside the keep-out%s" [$macro getName] [llength $inside] \
    [expr {[llength $inside] ? " ([some $inside 3])" : ""}]]
  if {$stage eq "legal"} {
    judge [expr {[llength $inside] == 0}] keep-out $text
  } else {
    puts [format "NOTE  %-14s %s, judged after detailed placement" keep-out $text]
  }
}

# ----------------------------------------------------------------------------
# Tile banks, keep-outs and ports
# ----------------------------------------------------------------------------
if {$level eq "grid_tile"} {
  judge [expr {[llength $banks] == 4}] banks "[llength $banks] instances of $bank_master (target 4)"

  set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set north_banks {}
  foreach bank $banks {
    set box [$bank getBBox]
    set north [expr {([$box yMin] + [$box yMax]) / 2 > $die_middle_y}]
    set wanted [expr {$north ? "R0" : "MX"}]
    judge [expr {[$bank getOrient] eq $wanted}] orientation \
      "[$bank getName] [expr {$north ? "north" : "south"}] in [$bank getOrient] (target $wanted)"
    if {$north} {
      lappend north_banks $bank
    }
  }

  # Keep-outs on the pin row side and the inner side of each bank
  if {$halo_pins ne "" && $halo_side ne ""} {
    foreach bank $banks {
      set box [$bank getBBox]
      set inner [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle_x ? "east" : "west"}]
      check_keep_out $bank $halo_pins $halo_side $inner
    }
  }

  # Ports on the north edge between the north banks
  if {[llength $north_banks] == 2} {
    set left_edge  [tcl::mathfunc::min {*}[lmap bank $north_banks {[$bank getBBox] xMax}]]
    set right_edge [tcl::mathfunc::max {*}[lmap bank $north_banks {[$bank getBBox] xMin}]]
    set strays {}
    foreach bterm $signal_ports {
      set boxes [$bterm getBBox]
      if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$boxes yMax] != [$die yMax]
          || [$boxes xMin] < $left_edge || [$boxes xMax] > $right_edge} {
        lappend strays [$bterm getName]
      }
    }
    judge [expr {[llength $strays] == 0}] pins \
      [format "%d of %d ports off the north edge between x %.1f and %.1f um%s" \
        [llength $strays] [llength $signal_ports] [um $left_edge] [um $right_edge] \
        [expr {[llength $strays] ? " ([some $strays])" : ""}]]
  } else {
    miss pins "no pair of north banks to bound the port gap"
  }
}

# ----------------------------------------------------------------------------
# Top tiles, channels and pins
# ----------------------------------------------------------------------------
if {$top_level} {
  judge [expr {[llength $tiles] == [dict get $target tiles]}] tiles \
    "[llength $tiles] instances of $tile_master (target [dict get $target tiles])"
  foreach tile $tiles {
    judge [expr {[$tile getOrient] eq "R0"}] orientation "[$tile getName] in [$tile getOrient] (target R0)"
  }

  # Channels of the 2 x 2 cluster
  if {[llength $tiles] == 4} {
    set by_y [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $tiles]
    set rows [list [lrange $by_y 0 1] [lrange $by_y 2 3]]
    set columns {}
    set gaps {}
    foreach row $rows {
      lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row] west east
      lappend gaps [list "[$west getName] to [$east getName]" [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      lappend columns $west $east
    }
    lassign $columns south_west south_east north_west north_east
    foreach {south north} [list $south_west $north_west $south_east $north_east] {
      lappend gaps [list "[$south getName] to [$north getName]" [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    }
    foreach gap $gaps {
      lassign $gap pair width
      judge [expr {$width >= 0 && [um $width] <= $channel_limit_um}] channel \
        [format "%s: %.1f um (at most %.0f)" $pair [um $width] $channel_limit_um]
    }
  }

  # Keep-outs of the top's own macros
  set own_macros [lmap macro $macros {
    if {[[$macro getMaster] getName] eq $tile_master} continue
    set macro
  }]
  if {$halo_pins ne "" && $halo_side ne ""} {
    foreach macro $own_macros {
      check_keep_out $macro $halo_pins $halo_side {west east}
    }
  }

  # Block pins by edge
  dict for {edge patterns} $edge_patterns {
    set names {}
    foreach pattern $patterns {
      foreach bterm $signal_ports {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
        }
      }
    }
    if {![llength $names]} {
      miss pins "no port matches the $edge edge's [join $patterns { }]"
      continue
    }
    set strays {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      set boxes [$bterm getBBox]
      switch $edge {
        west  { set on [expr {[$boxes xMin] == [$die xMin]}] }
        east  { set on [expr {[$boxes xMax] == [$die xMax]}] }
        north { set on [expr {[$boxes yMax] == [$die yMax]}] }
      }
      if {[$bterm getFirstPinPlacementStatus] eq "NONE" || !$on} {
        lappend strays $name
      }
    }
    judge [expr {[llength $strays] == 0}] pins \
      "[llength $strays] of [llength $names] $edge ports off the $edge edge[expr {[llength $strays] ? " ([some $strays])" : ""}]"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [$tech findLayer [dict get $target top_layer]]
set top_level [$top_layer getRoutingLevel]
set high {}
foreach bterm $signal_ports {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
set high [lsort -unique $high]
judge [expr {[llength $high] == 0}] layers \
  "[llength $high] ports with shapes above [$top_layer getName][expr {[llength $high] ? " ([some $high])" : ""}]"

# The router's layer range is stored only once global routing has run.
set recorded [$block getMaxRoutingLayer]
if {$recorded > 0} {
  set recorded_name [[$tech findRoutingLayer $recorded] getName]
  judge [expr {$recorded == $top_level}] layers \
    "database routes signals up to $recorded_name (target [$top_layer getName])"
} else {
  puts [format "NOTE  %-14s %s" layers "no routing layer range recorded before global routing"]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set plain {}
set scan_flops {}
foreach cell $cells {
  set name [[$cell getMaster] getName]
  if {[regexp {^sg13g2_sdf} $name]} {
    lappend scan_flops $cell
  } elseif {[regexp {^sg13g2_df} $name]} {
    lappend plain [$cell getName]
  }
}
judge [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] scan \
  "[llength $scan_flops] scan flops, [llength $plain] flops without scan[expr {[llength $plain] ? " ([some $plain])" : ""}]"

# Chains are traced from each scan_in port to a scan_out port. A hop goes
# from a net to the next scan input (a scan flop's SCD or a tile's scan_in),
# searched through buffers, inverters and delay cells, because a Q net also
# feeds functional logic and hold repair puts delay cells into the chain.
# The top gates each tile's scan output with scan_mode, so a two-input gate
# whose other input comes from that port is passed too.
proc from_port {net port} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc scan_mode_gate {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_n?and2_} [[$inst getMaster] getName]]} {
    return 0
  }
  set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
  return [expr {$other ne "NULL" && [from_port [$other getNet] scan_mode]}]
}

proc next_hop {net} {
  set waiting [list $net]
  set seen {}
  while {[llength $waiting] && [dict size $seen] < 64} {
    set waiting [lassign $waiting current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_sdf} $master] && $pin eq "SCD"} {
        return [list flop [[$inst findITerm Q] getNet] [$inst getName]]
      }
      if {$master eq $::tile_master && [string match scan_in* $pin]} {
        return [list tile [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [scan_mode_gate $iterm]} {
        set output [$inst findITerm [expr {[regexp {inv|nand} $master] ? "Y" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  return [list open {}]
}

proc trace_chain {bterm} {
  set net [$bterm getNet]
  set last ""
  set flops 0
  set tiles 0
  set seen {}
  while {$net ne "NULL" && $net ne ""} {
    if {[dict exists $seen [$net getName]]} {
      return [list loop $flops $tiles $last]
    }
    dict set seen [$net getName] 1
    lassign [next_hop $net] kind next name
    switch $kind {
      port { return [list [$next getName] $flops $tiles $last] }
      flop {
        incr flops
        set last $name
      }
      tile { incr tiles }
      open { return [list open $flops $tiles $last] }
    }
    set net $next
  }
  return [list open $flops $tiles $last]
}

set chained 0
set own 0
set on_chains 0
set ends {}
set synchronizer_ends {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  lassign [trace_chain $bterm] end flops tiles last
  if {[string match scan_out* $end]} {
    incr chained
    incr own [expr {$tiles == 0 && $flops > 0}]
    incr on_chains $flops
    lappend ends "[$bterm getName] to $end ($flops flops)"
    # A chain that ends on a synchronizer's first stage fails the crossing check.
    if {[string match *stage1* $last]} {
      lappend synchronizer_ends "$end after $last"
    }
  }
}
set chain_count [dict get $target chains]
if {$chained == 0} {
  miss chains "no scan_in port reaches a scan_out port, so the chains are not stitched"
} else {
  judge [expr {$chained == $chain_count}] chains "$chained chains (target $chain_count): [some $ends 12]"
  if {[dict exists $target own_chains]} {
    set own_count [dict get $target own_chains]
    judge [expr {$own == $own_count}] chains "$own chains through the top's own flops (target $own_count)"
  }
  judge [expr {$on_chains == [llength $scan_flops]}] chains \
    "$on_chains of [llength $scan_flops] scan flops on the chains"
  judge [expr {[llength $synchronizer_ends] == 0}] chains \
    "[llength $synchronizer_ends] chains end on a synchronizer's first stage[expr {[llength $synchronizer_ends] ? " ([some $synchronizer_ends])" : ""}]"
}

dict for {item reason} $open_rows {
  if {[llength $reason] < 3} {
    miss pending "check_floorplan/$level/$item needs its reason in three words or more"
  } elseif {![dict exists $used_rows $item]} {
    miss pending "nothing fails under check_floorplan/$level/$item: remove the row"
  }
}

puts "check_floorplan: $misses misses in $level"
exit [expr {$misses > 0}]
