# ============================================================================
# grid_tile_func.sdc : functional mode, scan held low
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] grid_tile.sdc]
unset sdc_mode
