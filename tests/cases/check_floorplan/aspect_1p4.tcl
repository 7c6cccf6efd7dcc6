# ============================================================================
# aspect_1p4.tcl : tile settings with a wrong aspect ratio
# ============================================================================

source flow/settings/grid_tile.tcl
set aspect_ratio 1.4
