# ============================================================================
# grid_tile.tcl : flow settings of the tile partition
# ============================================================================

# ------------------------------------------------------------------ General
set design                grid_tile
set threads               6
set route_threads         6
set clock_period_ns       8.47

# Wires before routing are estimated as sign-off extracts them at each
# corner.  The platform's values had the tree stage 0.45 ns better than the
# routed tile (runs 8, 10 and 17), so every repair before routing worked
# against too kind a figure.
set signoff_estimates     1

# ------------------------------------------------------------------ Synthesis
set synth_blackboxes      {}
# Units kept as modules through mapping, so that their cells and registers
# carry the unit's own names
set synth_kept_units      {tile_update_lane tile_bank tile_lane_buffer tile_query_queue tile_clear_engine}

# ------------------------------------------------------------------ Floorplan
set aspect_ratio          1.5
set core_utilization      0.52
# Outline fixed at RTL freeze: 1610.40 x 1073.52 um at 52% of run 8's cells
set die_height_um         1073.52
set core_margin_um        10.0
set bank_master           RM_IHPSG13_2P_512x32_c2_bm_bist

# Keep-out around each bank: the pin row faces the logic band and gets the
# wide halo, so that global routing has room to fan out the 379 pins.
set bank_halo_pins_um     40.0
set bank_halo_side_um     20.0

set pin_layer_vertical    Metal4
set pin_layer_horizontal  Metal3
set pin_pitch_um          1.0

# Port slots on the north edge, west to east
set pin_groups {
  update   {upd_*}
  clear    {clr_*}
  control  {clk_map map_rst_n scan_*}
  query    {qry_* rsp_*}
  status   {init_done}
}

set min_routing_layer     Metal2
set max_routing_layer     Metal5

# ------------------------------------------------------------------ Power grid
set pdn_pin_layer         TopMetal1
set rail_width_um         0.44
set topmetal1_width_um    3.0
set topmetal1_pitch_um    50.4
set bank_metal5_width_um  2.0
set bank_metal5_pitch_um  20.0

# ------------------------------------------------------------------ Placement
# At 0.60 each lane spreads over most of the band and its forwarding wires
# set the recurrence.  At 0.72 the routed tile measured -0.081 ns against
# -0.124 ns before the ECO rounds, and +0.148 ns after them (run 42).
set place_density         0.72
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*
}
set scan_flop_pattern     sg13g2_sdf*

# Chains by clock, each named by its scan_in and scan_out bit
set scan_chains {
  clk_map {0 1}
}

# A chain must not end on the first stage of a synchronizer.
set scan_no_last          {*stage1*}
set setup_margin_ns       0.0

# Routed wires load the SRAM pins more than the estimate, so slew and
# capacitance are repaired with room to spare.
set slew_margin_pct       20
set cap_margin_pct        20

set place_macro_output_masters {}
set place_macro_output_margin  50
set macro_output_cell          sg13g2_buf_8
set macro_output_gap_um        2.0

# ------------------------------------------------------------------ Clock tree
set cts_root_buffer           sg13g2_buf_16
set cts_buffers               {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_cluster_size          8
set cts_cluster_diameter_um   60
set cts_buffer_distance_um    100

# The registers of each lane hang on one branch, since its combine loop runs
# from the result register through both stages back to it in two cycles,
# and skew there only moves slack from one stage to the other.
#   branch  registers
set cts_unit_branches {
  lane0   {g_lane?0?.u_lane.*}
  lane1   {g_lane?1?.u_lane.*}
}
set cts_unit_buffer           sg13g2_buf_16

# The SRAM clock pins are clocked 0.5 ns ahead of the registers' mean arrival
# at the slow corner, which covers part of the macros' input hold and adds the
# same time to the read paths.
#   branch  masters                           pins           offset  window
set cts_early_branches {
  sram    {RM_IHPSG13_2P_512x32_c2_bm_bist}   {A_CLK B_CLK}  0.50    0.15
}
set cts_branch_buffer         sg13g2_buf_8
set cts_branch_wire_um        250
set cts_max_register_delays   8

# The tile has no hardened block, and its one clock port feeds one tree.
set cts_channel_branches      {}
set cts_buffer_clock_ports    0
set cts_clock_slew_ns         0.13

# Every register of a clock within this spread of the latest at the tree's
# estimate, which leaves 0.20 ns of the skew limit for routing and the ECO.
set cts_register_spread_ns    0.30
set cts_balance_rounds        6
set cts_balance_buffer        sg13g2_buf_4

# Delay goes in until the offset is within this of its target, which leaves
# the window for the rest of the flow.
set cts_offset_tolerance_ns   0.05
set cts_max_delay_buffers     20
set hold_margin_ns            0.05

# ------------------------------------------------------------------ Routing
set routing_adjustments {
  Metal2    0.65
  Metal3    0.50
  Metal4    0.15
  Metal5    0.15
}
set grt_repair            1
set antenna_diode         sg13g2_antennanp
# Hardened blocks whose inputs get a diode outside their edge
set protected_blocks      {}
set antenna_iterations    3
set antenna_ratio_margin  30
set filler_cells          {sg13g2_fill_1 sg13g2_fill_2}
set droute_end_iteration  64

# ------------------------------------------------------------------ ECO
# Sign-off's slow extraction has 12% more wire capacitance than the flow's
# nominal one, so the routed database is repaired on sign-off's own files.
# Re-routing the nets of the cells that a round changes cost 0.080 and
# 0.056 ns of the round's own figure (run 32), so setup is repaired to
# 0.10 ns.
set eco_setup_moves       sizeup,swap
set eco_setup_margin_ns   0.10
set eco_hold_margin_ns    0.05
set eco_max_passes        10000
set eco_cap_margin_pct    20

# Routed wire per micron of net span, and the load that a drive of 1 may
# carry (sg13g2_buf_1, 0.3 pF at the slow corner).  The tile's re-routed nets
# stay within their limits (run 17), so no driver is sized for its span.
set eco_wire_cap_ff_per_um 0.0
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

# Early clock branches get up to this many buffers more
set eco_branch_rounds     4
set eco_branch_buffer     sg13g2_buf_2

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

# Tree buffers whose loads see more than 130 ps after routing are sized up,
# as at the top, since the tree over the denser placement left 156.7 ps on
# lane 0's branch (run 43, 146.3 ps with the sizing in run 44).
set eco_channel_branches  {}
set eco_clock_slew_ns     0.13

# No macro output is buffered at the tile, whose SRAM outputs meet their
# limit (run 23).
set eco_macro_output_masters {}
