# ============================================================================
# utilization_0p56.tcl : tile settings with a wrong starting utilization
# ============================================================================

source flow/settings/grid_tile.tcl
set core_utilization 0.56
