// ============================================================================
// grid_fuser.sv : top of the occupancy grid fuser
// ============================================================================
module grid_fuser
  import grid_pkg::*;
(
  // Clocks, resets and test
  input  logic        clk_map,
  input  logic        hclk,
  input  logic        map_rst_n,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  // Radar stream
  input  logic        radar_tvalid,
  output logic        radar_tready,
  input  logic [63:0] radar_tdata,
  input  logic        radar_tlast,

  // Lidar stream
  input  logic        lidar_tvalid,
  output logic        lidar_tready,
  input  logic [63:0] lidar_tdata,
  input  logic        lidar_tlast,

  // Ego-motion
  input  logic        ego_valid,
  output logic        ego_ready,
  input  logic [31:0] ego_data,

  // Map query
  input  logic        query_req_valid,
  output logic        query_req_ready,
  input  logic [15:0] query_req_addr,
  output logic        query_rsp_valid,
  input  logic        query_rsp_ready,
  output logic [31:0] query_rsp_data,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp
);

  // ----------------------------------------------------------------------------
  // Map reset
  // ----------------------------------------------------------------------------
  logic rst_n;

  reset_sync u_map_reset (
    .clk       (clk_map),
    .rst_in_n  (map_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // ----------------------------------------------------------------------------
  // Shared signals
  // ----------------------------------------------------------------------------
  logic        map_ready;
  logic        map_idle;
  logic        scroll_busy;
  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [1:0]  wait_init;
  logic        apply;
  logic        radar_enable;
  logic        lidar_enable;
  logic [31:0] radar_scans;
  logic [31:0] lidar_scans;
  logic [31:0] update_count;

  // Per-sensor buses, radar at index 0 and lidar at index 1
  logic [1:0]       ray_valid;
  logic [1:0][48:0] ray_data;
  logic [1:0]       ray_take;
  logic [1:0]       old_pending;
  logic [1:0]       ingest_empty;
  logic [1:0]       raster_idle;

  logic [1:0]  tbl_valid;
  logic        tbl_write;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic [1:0]  tbl_ready;
  logic [1:0]  tbl_rvalid;
  logic [63:0] tbl_rdata;

  logic [7:0]  fine_valid;
  logic [7:0]  fine_hit;
  logic [15:0] fine_tile;
  logic [95:0] fine_cell;
  logic [1:0]  coarse_valid;
  logic [1:0]  coarse_hit;
  logic [1:0]  coarse_bank;
  logic [17:0] coarse_addr;
  logic [3:0]  coarse_byte;
  logic [63:0] step_word;
  logic [31:0] tile_count;
  logic [15:0] coarse_count;

  // Tile buses, tile t at field t
  logic [TILES*LANES-1:0]    upd_valid;
  logic [TILES*12*LANES-1:0] upd_cell;
  logic [TILES*8*LANES-1:0]  upd_free;
  logic [TILES*8*LANES-1:0]  upd_occ;
  logic [TILES*LANES-1:0]    upd_ready;
  logic [TILES*LANES-1:0]    upd_ready_seen;
  logic [TILES-1:0]          clr_valid;
  logic [TILES-1:0]          clr_axis;
  logic [7*TILES-1:0]        clr_index;
  logic [TILES-1:0]          clr_ready;
  logic [TILES-1:0]          tile_qry_valid;
  logic [11:0]               tile_qry_cell;
  logic [TILES-1:0]          tile_rsp_valid;
  logic [16*TILES-1:0]       tile_rsp_data;
  logic [TILES-1:0]          init_done;

  // ----------------------------------------------------------------------------
  // Stream ingest
  // ----------------------------------------------------------------------------
  stream_ingest u_radar_ingest (
    .clk_map     (clk_map),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tvalid      (radar_tvalid),
    .tready      (radar_tready),
    .tdata       (radar_tdata[48:0]),
    .tlast       (radar_tlast),
    .map_ready   (map_ready),
    .enable      (radar_enable),
    .wait_init   (wait_init),
    .apply       (apply),
    .ray_valid   (ray_valid[0]),
    .ray_data    (ray_data[0]),
    .ray_take    (ray_take[0]),
    .old_pending (old_pending[0]),
    .empty       (ingest_empty[0]),
    .scan_count  (radar_scans)
  );

  stream_ingest u_lidar_ingest (
    .clk_map     (clk_map),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tvalid      (lidar_tvalid),
    .tready      (lidar_tready),
    .tdata       (lidar_tdata[48:0]),
    .tlast       (lidar_tlast),
    .map_ready   (map_ready),
    .enable      (lidar_enable),
    .wait_init   (wait_init),
    .apply       (apply),
    .ray_valid   (ray_valid[1]),
    .ray_data    (ray_data[1]),
    .ray_take    (ray_take[1]),
    .old_pending (old_pending[1]),
    .empty       (ingest_empty[1]),
    .scan_count  (lidar_scans)
  );

  // ----------------------------------------------------------------------------
  // Rasterizers
  // ----------------------------------------------------------------------------
  for (genvar s = 0; s < 2; s++) begin : g_raster
    rasterizer u_rasterizer (
      .clk_map      (clk_map),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .scan_mode    (scan_mode),
      .ray_valid    (ray_valid[s]),
      .ray_data     (ray_data[s]),
      .ray_take     (ray_take[s]),
      .origin_x     (origin_x),
      .origin_y     (origin_y),
      .tile_count   (tile_count[16*s +: 16]),
      .coarse_count (coarse_count[8*s +: 8]),
      .tbl_valid    (tbl_valid[s]),
      .tbl_write    (tbl_write),
      .tbl_addr     (tbl_addr),
      .tbl_wdata    (tbl_wdata),
      .tbl_ready    (tbl_ready[s]),
      .tbl_rvalid   (tbl_rvalid[s]),
      .tbl_rdata    (tbl_rdata[32*s +: 32]),
      .fine_valid   (fine_valid[4*s +: 4]),
      .fine_hit     (fine_hit[4*s +: 4]),
      .fine_tile    (fine_tile[8*s +: 8]),
      .fine_cell    (fine_cell[48*s +: 48]),
      .coarse_valid (coarse_valid[s]),
      .coarse_hit   (coarse_hit[s]),
      .coarse_bank  (coarse_bank[s]),
      .coarse_addr  (coarse_addr[9*s +: 9]),
      .coarse_byte  (coarse_byte[2*s +: 2]),
      .step_word    (step_word[32*s +: 32]),
      .idle         (raster_idle[s])
    );
  end

  // ----------------------------------------------------------------------------
  // Update crossbar
  // ----------------------------------------------------------------------------
  logic [3:0]  coarse_head_valid;
  logic [75:0] coarse_head_data;
  logic [3:0]  coarse_head_pop;
  logic [3:0]  accepted;
  logic        fine_idle;
  logic        coarse_queues_empty;

  update_crossbar u_crossbar (
    .clk_map             (clk_map),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .fine_valid          (fine_valid),
    .fine_hit            (fine_hit),
    .fine_tile           (fine_tile),
    .fine_cell           (fine_cell),
    .coarse_valid        (coarse_valid),
    .coarse_hit          (coarse_hit),
    .coarse_bank         (coarse_bank),
    .coarse_addr         (coarse_addr),
    .coarse_byte         (coarse_byte),
    .step_word           (step_word),
    .tile_count          (tile_count),
    .coarse_count        (coarse_count),
    .upd_valid           (upd_valid),
    .upd_cell            (upd_cell),
    .upd_free            (upd_free),
    .upd_occ             (upd_occ),
    .upd_ready           (upd_ready),
    .upd_ready_seen      (upd_ready_seen),
    .coarse_head_valid   (coarse_head_valid),
    .coarse_head_data    (coarse_head_data),
    .coarse_head_pop     (coarse_head_pop),
    .accepted            (accepted),
    .fine_idle           (fine_idle),
    .coarse_queues_empty (coarse_queues_empty)
  );

  // ----------------------------------------------------------------------------
  // Coarse map
  // ----------------------------------------------------------------------------
  logic        coarse_qry_valid;
  logic [9:0]  coarse_qry_addr;
  logic        coarse_rsp_valid;
  logic [31:0] coarse_rsp_data;
  logic        coarse_clr_valid;
  logic        coarse_clr_axis;
  logic [5:0]  coarse_clr_index;
  logic        coarse_clr_ready;
  logic        coarse_clr_idle;
  logic        coarse_sweep_done;
  logic        coarse_idle;

  coarse_map u_coarse (
    .clk_map          (clk_map),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .head_valid       (coarse_head_valid),
    .head_data        (coarse_head_data),
    .head_pop         (coarse_head_pop),
    .coarse_qry_valid (coarse_qry_valid),
    .coarse_qry_addr  (coarse_qry_addr),
    .coarse_rsp_valid (coarse_rsp_valid),
    .coarse_rsp_data  (coarse_rsp_data),
    .clr_valid        (coarse_clr_valid),
    .clr_axis         (coarse_clr_axis),
    .clr_index        (coarse_clr_index),
    .clr_ready        (coarse_clr_ready),
    .clr_idle         (coarse_clr_idle),
    .sweep_done       (coarse_sweep_done),
    .idle             (coarse_idle)
  );

  // ----------------------------------------------------------------------------
  // Scroll controller
  // ----------------------------------------------------------------------------
  logic query_hold;
  logic query_idle;
  logic query_empty;
  logic clear_active;
  logic ego_pending;

  scroll_ctrl u_scroll (
    .clk_map             (clk_map),
    .rst_n               (rst_n),
    .ego_valid           (ego_valid),
    .ego_ready           (ego_ready),
    .ego_data            (ego_data),
    .map_ready           (map_ready),
    .wait_init           (wait_init),
    .apply               (apply),
    .origin_x            (origin_x),
    .origin_y            (origin_y),
    .rays_drained        (old_pending == 2'b00 && &raster_idle),
    .updates_drained     (fine_idle && coarse_queues_empty && coarse_idle),
    .query_idle          (query_idle),
    .query_hold          (query_hold),
    .scroll_busy         (scroll_busy),
    .tile_clr_valid      (clr_valid),
    .tile_clr_axis       (clr_axis),
    .tile_clr_index      (clr_index),
    .tile_clr_ready      (clr_ready),
    .tile_upd_ready_seen (upd_ready_seen),
    .coarse_clr_valid    (coarse_clr_valid),
    .coarse_clr_axis     (coarse_clr_axis),
    .coarse_clr_index    (coarse_clr_index),
    .coarse_clr_ready    (coarse_clr_ready),
    .coarse_clr_idle     (coarse_clr_idle),
    .clear_active        (clear_active),
    .ego_pending         (ego_pending)
  );

  // ----------------------------------------------------------------------------
  // Query router
  // ----------------------------------------------------------------------------
  query_router u_router (
    .clk_map          (clk_map),
    .rst_n            (rst_n),
    .map_ready        (map_ready),
    .query_hold       (query_hold),
    .query_idle       (query_idle),
    .query_empty      (query_empty),
    .query_req_valid  (query_req_valid),
    .query_req_ready  (query_req_ready),
    .query_req_addr   (query_req_addr),
    .query_rsp_valid  (query_rsp_valid),
    .query_rsp_ready  (query_rsp_ready),
    .query_rsp_data   (query_rsp_data),
    .tile_qry_valid   (tile_qry_valid),
    .tile_qry_cell    (tile_qry_cell),
    .tile_rsp_valid   (tile_rsp_valid),
    .tile_rsp_data    (tile_rsp_data),
    .coarse_qry_valid (coarse_qry_valid),
    .coarse_qry_addr  (coarse_qry_addr),
    .coarse_rsp_valid (coarse_rsp_valid),
    .coarse_rsp_data  (coarse_rsp_data)
  );

  // ----------------------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------------------
  ahb_regfile u_regfile (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk_map       (clk_map),
    .map_rst_n     (map_rst_n),
    .scan_mode     (scan_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .map_ready     (map_ready),
    .map_idle      (map_idle),
    .scroll_busy   (scroll_busy),
    .origin_x      (origin_x),
    .origin_y      (origin_y),
    .radar_scans   (radar_scans),
    .lidar_scans   (lidar_scans),
    .update_count  (update_count),
    .radar_enable  (radar_enable),
    .lidar_enable  (lidar_enable),
    .tbl_valid     (tbl_valid),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ready     (tbl_ready),
    .tbl_rvalid    (tbl_rvalid),
    .tbl_rdata     (tbl_rdata)
  );

  // ----------------------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------------------
  logic [7:0] tile_scan_out;

  grid_tile u_tile0 (
    .clk_map   (clk_map),
    .map_rst_n (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (tile_scan_out[1:0]),
    .upd_valid (upd_valid[0*LANES +: LANES]),
    .upd_ready (upd_ready[0*LANES +: LANES]),
    .upd_cell  (upd_cell[0*12*LANES +: 12*LANES]),
    .upd_free  (upd_free[0*8*LANES +: 8*LANES]),
    .upd_occ   (upd_occ[0*8*LANES +: 8*LANES]),
    .clr_valid (clr_valid[0]),
    .clr_ready (clr_ready[0]),
    .clr_axis  (clr_axis[0]),
    .clr_index (clr_index[0*7 +: 7]),
    .qry_valid (tile_qry_valid[0]),
    .qry_cell  (tile_qry_cell),
    .rsp_valid (tile_rsp_valid[0]),
    .rsp_data  (tile_rsp_data[0*16 +: 16]),
    .init_done (init_done[0])
  );

  grid_tile u_tile1 (
    .clk_map   (clk_map),
    .map_rst_n (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (tile_scan_out[3:2]),
    .upd_valid (upd_valid[1*LANES +: LANES]),
    .upd_ready (upd_ready[1*LANES +: LANES]),
    .upd_cell  (upd_cell[1*12*LANES +: 12*LANES]),
    .upd_free  (upd_free[1*8*LANES +: 8*LANES]),
    .upd_occ   (upd_occ[1*8*LANES +: 8*LANES]),
    .clr_valid (clr_valid[1]),
    .clr_ready (clr_ready[1]),
    .clr_axis  (clr_axis[1]),
    .clr_index (clr_index[1*7 +: 7]),
    .qry_valid (tile_qry_valid[1]),
    .qry_cell  (tile_qry_cell),
    .rsp_valid (tile_rsp_valid[1]),
    .rsp_data  (tile_rsp_data[1*16 +: 16]),
    .init_done (init_done[1])
  );

  grid_tile u_tile2 (
    .clk_map   (clk_map),
    .map_rst_n (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (tile_scan_out[5:4]),
    .upd_valid (upd_valid[2*LANES +: LANES]),
    .upd_ready (upd_ready[2*LANES +: LANES]),
    .upd_cell  (upd_cell[2*12*LANES +: 12*LANES]),
    .upd_free  (upd_free[2*8*LANES +: 8*LANES]),
    .upd_occ   (upd_occ[2*8*LANES +: 8*LANES]),
    .clr_valid (clr_valid[2]),
    .clr_ready (clr_ready[2]),
    .clr_axis  (clr_axis[2]),
    .clr_index (clr_index[2*7 +: 7]),
    .qry_valid (tile_qry_valid[2]),
    .qry_cell  (tile_qry_cell),
    .rsp_valid (tile_rsp_valid[2]),
    .rsp_data  (tile_rsp_data[2*16 +: 16]),
    .init_done (init_done[2])
  );

  grid_tile u_tile3 (
    .clk_map   (clk_map),
    .map_rst_n (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (tile_scan_out[7:6]),
    .upd_valid (upd_valid[3*LANES +: LANES]),
    .upd_ready (upd_ready[3*LANES +: LANES]),
    .upd_cell  (upd_cell[3*12*LANES +: 12*LANES]),
    .upd_free  (upd_free[3*8*LANES +: 8*LANES]),
    .upd_occ   (upd_occ[3*8*LANES +: 8*LANES]),
    .clr_valid (clr_valid[3]),
    .clr_ready (clr_ready[3]),
    .clr_axis  (clr_axis[3]),
    .clr_index (clr_index[3*7 +: 7]),
    .qry_valid (tile_qry_valid[3]),
    .qry_cell  (tile_qry_cell),
    .rsp_valid (tile_rsp_valid[3]),
    .rsp_data  (tile_rsp_data[3*16 +: 16]),
    .init_done (init_done[3])
  );

  // The tile chains leave the block only in scan mode.  Functional mode holds
  // scan_out[7:0] low, because the path from a tile's last scan flop cannot
  // meet the port budget through the tile's clock insertion.
  assign scan_out[7:0] = tile_scan_out & {8{scan_mode}};

  // The top's own chains are stitched by the flow
  assign scan_out[11:8] = 4'b0000;

  // ----------------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------------
  // An update accepted by a tile is written 8 cycles later, so the map counts
  // as idle only after 12 cycles without an accepted update.
  logic [TILES-1:0] init_done_q;
  logic [3:0]       quiet;
  logic [3:0]       accepted_q;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      init_done_q  <= '0;
      map_ready    <= 1'b0;
      map_idle     <= 1'b0;
      quiet        <= '0;
      update_count <= '0;
      accepted_q   <= '0;
    end else begin
      init_done_q  <= init_done;
      map_ready    <= &init_done_q && coarse_sweep_done;
      accepted_q   <= accepted;
      update_count <= update_count + {28'd0, accepted_q};
      if (accepted != 4'd0 || accepted_q != 4'd0 || clear_active) begin
        quiet <= '0;
      end else if (quiet != 4'd12) begin
        quiet <= quiet + 4'd1;
      end
      map_idle <= &ingest_empty && &raster_idle && fine_idle && coarse_queues_empty && coarse_idle
               && !scroll_busy && !ego_pending && query_empty && quiet == 4'd12;
    end
  end

endmodule
