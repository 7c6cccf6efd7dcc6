# ============================================================================
# grid_fuser_shift.sdc : scan shift mode at 25 MHz
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] grid_fuser.sdc]
unset sdc_mode
