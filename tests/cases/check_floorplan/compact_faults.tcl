# ============================================================================
# compact_faults.tcl : derivative settings with three planted faults
# ============================================================================

source flow/settings/grid_fuser_compact.tcl
set core_rows 743
set macro_orientation MX
set pin_edges {
  west   {radar_* lidar_* ego_* query_*}
  north  {ahb_* clk_map hclk map_rst_n hresetn scan_*}
}
