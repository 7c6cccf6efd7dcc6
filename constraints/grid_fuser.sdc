# ============================================================================
# grid_fuser.sdc : block constraints, shared by the flow and modes
# ============================================================================

# The flow reads this file alone and leaves scan_en and scan_mode free, so that
# shift paths are repaired too. The mode files set sdc_mode and source it.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
if {$sdc_mode eq "shift"} {
    set map_period 40.0
    set bus_period 40.0
} else {
    set map_period 8.47
    set bus_period 10.0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_map -period $map_period [get_ports clk_map]
set_clock_uncertainty -setup 0.25 [get_clocks clk_map]
set_clock_uncertainty -hold  0.05 [get_clocks clk_map]

create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set radar_inputs  [get_ports {radar_tvalid radar_tdata* radar_tlast lidar_tvalid lidar_tdata* lidar_tlast}]
set radar_outputs [get_ports {radar_tready lidar_tready}]
set ego_inputs    [get_ports {ego_valid ego_data*}]
set ego_outputs   [get_ports ego_ready]
set query_inputs  [get_ports {query_req_valid query_req_addr* query_rsp_ready}]
set query_outputs [get_ports {query_req_ready query_rsp_valid query_rsp_data*}]
set ahb_inputs    [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs   [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Chains 0 to 10 are on clk_map (eight through the tiles, three in the top)
# and chain 11 is the top's hclk chain.
set map_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set map_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set bus_scan_inputs  [get_ports {scan_in[11]}]
set bus_scan_outputs [get_ports {scan_out[11]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set map_outside [at_mean_arrival clk_map]
set bus_outside [at_mean_arrival hclk]

if {$sdc_mode eq "shift"} {
    set map_inputs  [concat $radar_inputs $ego_inputs $query_inputs $map_scan_inputs]
    set map_outputs [concat $radar_outputs $ego_outputs $query_outputs $map_scan_outputs]
    set bus_inputs  [concat $ahb_inputs [get_ports hresetn] $bus_scan_inputs]
    set bus_outputs [concat $ahb_outputs $bus_scan_outputs]

    set_input_delay  {*}$map_outside -min  0.0 $map_inputs
    set_input_delay  {*}$map_outside -max 10.0 $map_inputs
    set_output_delay {*}$map_outside -min  0.0 $map_outputs
    set_output_delay {*}$map_outside -max 10.0 $map_outputs
    set_input_delay  {*}$bus_outside -min  0.0 $bus_inputs
    set_input_delay  {*}$bus_outside -max 10.0 $bus_inputs
    set_output_delay {*}$bus_outside -min  0.0 $bus_outputs
    set_output_delay {*}$bus_outside -max 10.0 $bus_outputs
} else {
    # Radar and lidar streams
    set_input_delay  {*}$map_outside -min 0.0 $radar_inputs
    set_input_delay  {*}$map_outside -max 3.4 $radar_inputs
    set_output_delay {*}$map_outside -min 0.0 $radar_outputs
    set_output_delay {*}$map_outside -max 3.4 $radar_outputs

    # Ego-motion
    set_input_delay  {*}$map_outside -min 0.0 $ego_inputs
    set_input_delay  {*}$map_outside -max 3.8 $ego_inputs
    set_output_delay {*}$map_outside -min 0.0 $ego_outputs
    set_output_delay {*}$map_outside -max 3.8 $ego_outputs

    # Map query
    set_input_delay  {*}$map_outside -min 0.0 $query_inputs
    set_input_delay  {*}$map_outside -max 5.5 $query_inputs
    set_output_delay {*}$map_outside -min 0.0 $query_outputs
    set_output_delay {*}$map_outside -max 5.5 $query_outputs

    # AHB-Lite, with hresetn as a bus input
    set_input_delay  {*}$bus_outside -min 0.0 $ahb_inputs
    set_input_delay  {*}$bus_outside -max 5.0 $ahb_inputs
    set_output_delay {*}$bus_outside -min 0.0 $ahb_outputs
    set_output_delay {*}$bus_outside -max 5.0 $ahb_outputs
    set_input_delay  {*}$bus_outside -min 0.0 [get_ports hresetn]
    set_input_delay  {*}$bus_outside -max 5.0 [get_ports hresetn]

    # Scan data
    set_input_delay  {*}$map_outside -min 0.0 $map_scan_inputs
    set_input_delay  {*}$map_outside -max 4.2 $map_scan_inputs
    set_output_delay {*}$map_outside -min 0.0 $map_scan_outputs
    set_output_delay {*}$map_outside -max 4.2 $map_scan_outputs
    set_input_delay  {*}$bus_outside -min 0.0 $bus_scan_inputs
    set_input_delay  {*}$bus_outside -max 4.2 $bus_scan_inputs
    set_output_delay {*}$bus_outside -min 0.0 $bus_scan_outputs
    set_output_delay {*}$bus_outside -max 4.2 $bus_scan_outputs
}

# ----------------------------------------------------------------------------
# Scan controls in the flow
# ----------------------------------------------------------------------------
if {$sdc_mode eq "flow"} {
    # The tester drives scan_en and scan_mode with the clk_map shift clock,
    # and their paths into hclk registers are bounded as crossings.
    set scan_controls [get_ports {scan_en scan_mode}]
    set_input_delay {*}$map_outside -min 0.0 $scan_controls
    set_input_delay {*}$map_outside -max 4.2 $scan_controls

    # scan_en and scan_mode change only while the clocks run at the 25 MHz
    # shift rate, so their setup is taken over four cycles. Hold stays at the
    # launch edge.
    set_multicycle_path 4 -setup -from $scan_controls
    set_multicycle_path 3 -hold  -from $scan_controls
}

# ----------------------------------------------------------------------------
# Raw map reset
# ----------------------------------------------------------------------------
# map_rst_n is asserted and released at any time and reaches only the two-flop
# clk_map reset synchronizers of the top and the register file. The hclk side
# takes it from those through its own synchronizer. It has no input delay and
# is bounded to one clk_map period, so that every synchronizer sees an edge
# within one cycle. With no launching clock it has no hold check.
set_max_delay $map_period -ignore_clock_latency -from [get_ports map_rst_n] -to [get_clocks clk_map]

# ----------------------------------------------------------------------------
# Crossings between clk_map and hclk
# ----------------------------------------------------------------------------
# The clocks are asynchronous and every crossing ends on a two-flop
# synchronizer or on held data that a synchronized flag qualifies. The bound is
# one period of the capturing clock, so that a first stage settles within its
# cycle and held data arrives before the flag that qualifies it two cycles later.
set_max_delay $map_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_map]
set_max_delay $bus_period -ignore_clock_latency -from [get_clocks clk_map] -to [get_clocks hclk]

# Hold across the crossings is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_map]
set_false_path -hold -from [get_clocks clk_map] -to [get_clocks hclk]
