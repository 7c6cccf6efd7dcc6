# ============================================================================
# pdn.tcl : power grid and supply checks
# ============================================================================
source flow/common.tcl

load_checkpoint $build_dir/2_floorplan.odb {slow fast}

# ------------------------------------------------------------------ Connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ Grid
source flow/pdn_$design.tcl
pdngen

# ------------------------------------------------------------------ Checks
check_supplies pdn
check_macros
save_checkpoint 3_pdn
