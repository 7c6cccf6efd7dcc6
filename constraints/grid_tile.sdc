# ============================================================================
# grid_tile.sdc : partition constraints, shared by the flow and modes
# ============================================================================

# The flow reads this file alone and leaves scan_en and scan_mode free, so that
# shift paths are repaired too. The mode files set sdc_mode and source it.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
if {$sdc_mode eq "shift"} {
    set map_period 40.0
} else {
    set map_period 8.47
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk_map -period $map_period [get_ports clk_map]
set_clock_uncertainty -setup 0.25 [get_clocks clk_map]
set_clock_uncertainty -hold  0.05 [get_clocks clk_map]

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
    # Functional mode holds both test inputs low, so the scan muxes, reset
    # bypasses and SRAM enable gates take their functional inputs.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode holds both test inputs high, so only the chains, the reset
    # bypasses and the disabled SRAM enables are timed at 25 MHz.
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The timing views are written with sdc_without_drivers set, because
# write_timing_model would count the driving cell into every arc of the view.
if {![info exists sdc_without_drivers] || !$sdc_without_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Each output drives a route to the top's logic, which for a south tile runs
# over the north tile on TopMetal1. Those routes load the tile's output pins
# with up to 0.74 pF in the top's extracted layout.
set_load 0.750 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every tile port is registered inside the tile and driven or captured by a
# register of the top, so each side takes about half of the cycle. map_rst_n
# is the top's synchronized reset and is timed as a clocked input.
source /opt/signoff/sdc.tcl
set map_outside [at_mean_arrival clk_map]

if {$sdc_mode eq "shift"} {
    set input_budget  10.0
    set output_budget 10.0
} else {
    set input_budget  4.0
    set output_budget 4.0
}
set tile_inputs  [all_inputs -no_clocks]
set tile_outputs [all_outputs]

set_input_delay  {*}$map_outside -min 0.0            $tile_inputs
set_input_delay  {*}$map_outside -max $input_budget  $tile_inputs
set_output_delay {*}$map_outside -min 0.0            $tile_outputs
set_output_delay {*}$map_outside -max $output_budget $tile_outputs

# ----------------------------------------------------------------------------
# Scan controls in the flow
# ----------------------------------------------------------------------------
if {$sdc_mode eq "flow"} {
    # scan_en and scan_mode change only while clk_map runs at the 25 MHz shift
    # rate, so their setup is taken over four cycles. Hold stays at the launch
    # edge.
    set scan_controls [get_ports {scan_en scan_mode}]
    set_multicycle_path 4 -setup -from $scan_controls
    set_multicycle_path 3 -hold  -from $scan_controls
}
