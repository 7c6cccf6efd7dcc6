# ============================================================================
# pdn_grid_tile.tcl : tile grid on Metal5 and TopMetal1
# ============================================================================

# ------------------------------------------------------------------ Core
# TopMetal1 straps cross the Metal1 rails directly.  They are the tile's
# supply pins, and the top joins them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width_um \
  -pitch $topmetal1_pitch_um -offset [expr {$topmetal1_pitch_um / 4.0}] \
  -spacing [expr {$topmetal1_pitch_um / 2.0 - $topmetal1_width_um}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------ Banks
# The bank supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 pins, so
# Metal5 stripes cross them and carry the supply up to TopMetal1.  The pitch
# puts two stripes of each net across the short VDD! pin.
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $bank_metal5_width_um \
  -pitch $bank_metal5_pitch_um -offset 2.0 \
  -spacing [expr {$bank_metal5_pitch_um / 2.0 - $bank_metal5_width_um}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
