# ============================================================================
# grid_fuser_func.sdc : functional mode, scan held low
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] grid_fuser.sdc]
unset sdc_mode
