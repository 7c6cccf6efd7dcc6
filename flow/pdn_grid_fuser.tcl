# ============================================================================
# pdn_grid_fuser.tcl : top grid on TopMetal1 and TopMetal2
# ============================================================================

# ------------------------------------------------------------------ Core
# TopMetal2 lines stay at 4 um, below the 5 um width at which the kit's
# TM2.bR asks for 5 um spacing over long parallel runs.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width_um \
  -pitch $topmetal1_pitch_um -offset [expr {$topmetal1_pitch_um / 4.0}] \
  -spacing [expr {$topmetal1_pitch_um / 2.0 - $topmetal1_width_um}]
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width_um \
  -pitch $topmetal2_pitch_um -offset [expr {$topmetal2_pitch_um / 4.0}] \
  -spacing [expr {$topmetal2_pitch_um / 2.0 - $topmetal2_width_um}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------ SRAMs
# Metal5 straps cross the upright Metal4 supply pins of the tables and banks.
define_pdn_grid -name memories -macro -cells [list $table_master $bank_master] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $macro_metal5_width_um \
  -pitch $macro_metal5_pitch_um -offset 2.0 \
  -spacing [expr {$macro_metal5_pitch_um / 2.0 - $macro_metal5_width_um}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------ Tiles
# Each tile brings its own straps as TopMetal1 pins; the top only drops vias
# onto them from its TopMetal2 lines.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}
