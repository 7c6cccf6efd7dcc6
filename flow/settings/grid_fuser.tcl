# ============================================================================
# grid_fuser.tcl : flow settings of the top
# ============================================================================

# ------------------------------------------------------------------ General
set design                grid_fuser
set threads               8

# Detailed routing and the ECO round have the machine to themselves once the
# tile's sign-off has ended, and take most of the top's time.
set route_threads         12
set clock_period_ns       8.47

# Wires before routing are estimated as sign-off extracts them at each
# corner (run 10).
set signoff_estimates     1

# ------------------------------------------------------------------ Synthesis
set synth_blackboxes      {grid_tile}
set synth_kept_units      {}

# ------------------------------------------------------------------ Floorplan
set aspect_ratio          1.3
set core_margin_um        10.0
set tile_master           grid_tile
set tile_channel_um       40.0

# The strip along the north edge holds the top's own cells and macros.
set strip_utilization     0.50
set table_master          RM_IHPSG13_1P_256x32_c2_bm_bist
set bank_master           RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_gap_um          40.0
set macro_halo_pins_um    40.0
set macro_halo_side_um    20.0

set pin_layer_vertical    Metal4
set pin_layer_horizontal  Metal3
set pin_pitch_um          1.5
set min_routing_layer     Metal2
set max_routing_layer     TopMetal1

# Block pins by edge
set pin_edges {
  west   {radar_* lidar_* ego_*}
  east   {query_*}
  north  {ahb_* clk_map hclk map_rst_n hresetn scan_*}
}

# ------------------------------------------------------------------ Power grid
set pdn_pin_layer         TopMetal2
set rail_width_um         0.44
set topmetal1_width_um    3.0
set topmetal1_pitch_um    50.4
set topmetal2_width_um    4.0
set topmetal2_pitch_um    50.4
set macro_metal5_width_um 2.0
set macro_metal5_pitch_um 20.0

# ------------------------------------------------------------------ Placement
set place_density         0.60
set setup_margin_ns       0.0

# Routed wires load the SRAM pins more than the estimate, so slew and
# capacitance are repaired with room to spare.
set slew_margin_pct       20
set cap_margin_pct        20
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*
}
set scan_flop_pattern     sg13g2_sdf*

# SRAM outputs whose estimated load exceeds half the Liberty limit get a
# buffer just outside the macro at the pin.  Routing added up to 60% to the
# placed load (coarse bank A_DOUT[23], 67.0 fF of 64 fF, sign-off of run 26).
set place_macro_output_masters {RM_IHPSG13_*}
set place_macro_output_margin  50
set macro_output_cell          sg13g2_buf_8
set macro_output_gap_um        2.0

# Chains by clock, each named by its scan_in and scan_out bit.  Bits 0 to 7
# pass through to the tiles.
set scan_chains {
  clk_map {8 9 10}
  hclk    {11}
}

# A chain must not end on the first stage of a synchronizer.
set scan_no_last          {*stage1*}

# ------------------------------------------------------------------ Clock tree
set cts_root_buffer           sg13g2_buf_16
set cts_buffers               {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_cluster_size          8
set cts_cluster_diameter_um   60
set cts_buffer_distance_um    100
set cts_unit_branches         {}
set cts_unit_buffer           sg13g2_buf_16

# SRAM clock pins 0.5 ns ahead of the registers, as in the tile.  The tile
# clock pins lead by the tile's own insertion delay, so that the tiles'
# registers are clocked with the top's.  Left on the register tree, the tiles
# were balanced by delaying every register of the top to 5.3 ns.
#   branch  masters                                                           pins           offset                window
set cts_early_branches {
  sram    {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}   {A_CLK B_CLK}  0.50                  0.15
  tiles   {grid_tile}                                                         {clk_map}      grid_tile_insertion   0.15
}

# The tile branch crosses the cluster, so its repeaters are the strongest
# buffers at a longer spacing.  It arrives about 2.5 ns after the root, so
# the register trees need about 1.4 ns of delay in front of them to meet the
# tiles' registers.
set cts_branch_buffer         sg13g2_buf_16
set cts_branch_wire_um        400
set cts_max_register_delays   14

# The tile branch runs along the channels between the tiles, since a
# straight branch is legalized round the tiles' edges (834.7 ps of slew on
# the tile branch of run 20).  The clock ports drive a root buffer beside
# the pin (276.6 ps at clk_map, run 20), and tree buffers are sized for
# 130 ps at the slow corner, which leaves 20 ps of the limit for routing.
set cts_channel_branches      {tiles}
set cts_buffer_clock_ports    1
set cts_clock_slew_ns         0.13

# Every register of a clock within this spread of the latest at the tree's
# estimate, which leaves 0.20 ns of the skew limit for routing and the ECO.
set cts_register_spread_ns    0.30
set cts_balance_rounds        6
set cts_balance_buffer        sg13g2_buf_4

# Delay goes in until the offset is within this of its target, which leaves
# the window for the rest of the flow.
set cts_offset_tolerance_ns   0.05
set cts_max_delay_buffers     40
set hold_margin_ns            0.05

# ------------------------------------------------------------------ Routing
# TopMetal1 carries the routes to the south tiles over the north tiles.
set routing_adjustments {
  Metal2    0.65
  Metal3    0.50
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}
# Repair at global route is left out at the top: hold repair on the tile
# inputs made no progress in 20 minutes on one thread.
set grt_repair            0
set antenna_diode         sg13g2_antennanp
# Hardened blocks whose inputs get a diode outside their edge
set protected_blocks      {grid_tile}
set antenna_iterations    3
set antenna_ratio_margin  30
# The widest fill first: narrow fill alone gave 826,189 instances in run 50,
# which the router, the stream and every rule deck read.
set filler_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_end_iteration  64

# ------------------------------------------------------------------ ECO
# As in the tile, on sign-off's own extraction of the routed database
#
# The round judges a net that it or the router routes again on a new route
# that it cannot see, so slew and capacitance are repaired with more room.
# A 1,074 um table write-data net read 216 fF before run 50's round and
# 312.7 fF of its 300 fF after it, when the router had taken it again.
set eco_cap_margin_pct    40
set eco_setup_moves       sizeup,swap
set eco_setup_margin_ns   0.05
set eco_hold_margin_ns    0.05
set eco_max_passes        10000

# Routed wire per micron of net span, and the load that a drive of 1 may
# carry (sg13g2_buf_1, 0.3 pF at the slow corner)
set eco_wire_cap_ff_per_um 0.70
set eco_drive_cap_ff      300.0

# A failing path's driver is buffered where its output edge is slower than
# this and its net spans more than the wire length, unless it is a buffer or
# an inverter, which sizing serves.
set eco_buffer_rounds     3
set eco_buffer_paths      500
set eco_buffer_slew_ns    0.25
set eco_buffer_wire_um    40
set eco_buffer_cell       sg13g2_buf_8
set eco_buffer_skip       {sg13g2_buf_* sg13g2_inv_*}

# Early clock branches get up to this many buffers more.  The tile branch
# laid along the channels arrives 0.77 ns early (run 25), and a buffer of
# size 4 adds about 0.08 ns while keeping the edge at the tile pins fast.
set eco_branch_rounds     12
set eco_branch_buffer     sg13g2_buf_4

# The capture register of a path within the window gets a clock buffer where
# its own paths and its input keep this delay and the margin besides.  The
# buffer adds about 0.19 ns, but charging all of it skewed fewer registers and
# left the tile 12 ps worse (runs 23 and 24).
set eco_skew_rounds       1
set eco_skew_window_ns    0.15
set eco_skew_cell         sg13g2_buf_2
set eco_skew_delay_ns     0.10
set eco_skew_margin_ns    0.02

# A delayed register keeps every clock's register arrivals within the skew
# limit of 0.50 ns less 0.05 ns for routing, with the buffer counted at the
# most that it adds at the slow corner.
set eco_skew_limit_ns     0.45
set eco_skew_added_ns     0.25

# Early branches laid again along the channels, and the clock edge above
# which a tree buffer is taken up a size (150 ps limit less 20 ps for the
# next extraction).  With the edge set, a clock port that feeds several
# branches also gets a root buffer.
set eco_channel_branches  {tiles}
set eco_clock_slew_ns     0.13

# Macros whose outputs get a buffer at the pin when their extracted load at
# the slow corner still exceeds the Liberty limit less the capacitance margin
set eco_macro_output_masters {RM_IHPSG13_*}
