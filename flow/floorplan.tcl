# ============================================================================
# floorplan.tcl : die, macros, pins and scan flops
# ============================================================================
source flow/common.tcl

# ------------------------------------------------------------------ Netlist
read_physical
read_timing {slow fast}
read_verilog $build_dir/synth.v
link_design $design
read_constraints $::env(SDC_FILE)
check_constraints

# ABC's buffers go before sizing, and the scan flops before the power grid
# because scan_replace crashes on this kit once the grid exists.
remove_buffers
scan_replace

# ------------------------------------------------------------------ Scan enable
# Scan data is stitched by location after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if { [string match $scan_flop_pattern [[$inst getMaster] getName]] } {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# ------------------------------------------------------------------ Areas
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::info FLW 20 [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

set site_width  0.48
set row_height  3.78

# ------------------------------------------------------------------ Geometry
source flow/floorplan_$design.tcl

# ------------------------------------------------------------------ Tracks
# Metal1 to Metal5 on the cell grid rather than the platform's tracks, which
# miss the cell pins and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------ Pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------ Checks
set macro_count [check_macros]
utl::info FLW 21 [format "die %.2f x %.2f um, core %.2f x %.2f um, %d macros" \
  $die_width $die_height $core_width $core_height $macro_count]
utl::info FLW 22 [format "utilization %.1f%% (cells and macros over core)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_checkpoint 2_floorplan
