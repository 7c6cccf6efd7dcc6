// ============================================================================
// update_crossbar.sv : per-tile and per-bank update queues
// ============================================================================
module update_crossbar
  import grid_pkg::*;
(
  input  logic                       clk_map,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Rasterizer steps, sensor s at bit s or field s
  input  logic [7:0]                 fine_valid,
  input  logic [7:0]                 fine_hit,
  input  logic [15:0]                fine_tile,
  input  logic [95:0]                fine_cell,
  input  logic [1:0]                 coarse_valid,
  input  logic [1:0]                 coarse_hit,
  input  logic [1:0]                 coarse_bank,
  input  logic [17:0]                coarse_addr,
  input  logic [3:0]                 coarse_byte,
  input  logic [63:0]                step_word,

  // Queue occupancy for step credits
  output logic [31:0]                tile_count,
  output logic [15:0]                coarse_count,

  // Tile update ports, tile t at field t
  output logic [TILES*LANES-1:0]     upd_valid,
  output logic [TILES*12*LANES-1:0]  upd_cell,
  output logic [TILES*8*LANES-1:0]   upd_free,
  output logic [TILES*8*LANES-1:0]   upd_occ,
  input  logic [TILES*LANES-1:0]     upd_ready,
  output logic [TILES*LANES-1:0]     upd_ready_seen,

  // Coarse queue heads, field 2*bank + sensor
  output logic [3:0]                 coarse_head_valid,
  output logic [4*19-1:0]            coarse_head_data,
  input  logic [3:0]                 coarse_head_pop,

  output logic [3:0]                 accepted,
  output logic                       fine_idle,
  output logic                       coarse_queues_empty
);

  localparam int DEPTH = 8;

  // ----------------------------------------------------------------------------
  // Fine queues
  // ----------------------------------------------------------------------------
  // Cells 0 and 1 of a group differ in major parity, as do cells 2 and 3, so a
  // tile receives at most one of each pair. Slot 0 takes cell 0 or 1 and slot 1
  // takes cell 2 or 3.
  logic [TILES-1:0][2:0] tile_accepted;
  logic [TILES-1:0]      tile_idle;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [1:0]      push;
    logic [2*58-1:0] push_data;
    logic [1:0]      head_valid;
    logic [2*58-1:0] head_data;
    logic [1:0]      head_pop;
    logic [1:0]      lane_accepted;

    for (genvar s = 0; s < 2; s++) begin : g_sensor
      logic [3:0]       hit_tile;
      logic [1:0][28:0] slot;
      logic [1:0][11:0] slot_cell;
      logic [1:0]       slot_hit;
      logic [31:0]      word;
      logic [3:0]       count;

      assign word = step_word[32*s +: 32];

      always_comb begin
        for (int m = 0; m < 4; m++) begin
          hit_tile[m] = fine_valid[4*s + m] && fine_tile[8*s + 2*m +: 2] == 2'(t);
        end
        for (int k = 0; k < 2; k++) begin
          slot_cell[k] = hit_tile[2*k] ? fine_cell[48*s + 24*k +: 12] : fine_cell[48*s + 24*k + 12 +: 12];
          slot_hit[k]  = hit_tile[2*k] ? fine_hit[4*s + 2*k] : fine_hit[4*s + 2*k + 1];
          slot[k]      = {hit_tile[2*k] || hit_tile[2*k + 1],
                          slot_cell[k],
                          slot_hit[k] ? word[23:16] : word[7:0],
                          slot_hit[k] ? word[31:24] : word[15:8]};
        end
      end

      assign push[s]               = |hit_tile;
      assign push_data[58*s +: 58] = {slot[1], slot[0]};

      xbar_queue #(
        .WIDTH (58),
        .DEPTH (DEPTH)
      ) u_queue (
        .clk_map    (clk_map),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push[s]),
        .push_data  (push_data[58*s +: 58]),
        .pop        (head_pop[s]),
        .head_valid (head_valid[s]),
        .head_data  (head_data[58*s +: 58]),
        .count      (count)
      );

      assign tile_count[16*s + 4*t +: 4] = count;
    end

    xbar_tile u_lanes (
      .clk_map    (clk_map),
      .rst_n      (rst_n),
      .head_valid (head_valid),
      .head_data  (head_data),
      .head_pop   (head_pop),
      .upd_valid  (upd_valid[LANES*t +: LANES]),
      .upd_cell   (upd_cell[12*LANES*t +: 12*LANES]),
      .upd_free   (upd_free[8*LANES*t +: 8*LANES]),
      .upd_occ    (upd_occ[8*LANES*t +: 8*LANES]),
      .upd_ready  (upd_ready[LANES*t +: LANES]),
      .ready_seen (upd_ready_seen[LANES*t +: LANES]),
      .accepted   (lane_accepted),
      .idle       (tile_idle[t])
    );

    assign tile_accepted[t] = {1'b0, lane_accepted};
  end

  assign accepted = 4'(tile_accepted[0]) + 4'(tile_accepted[1]) + 4'(tile_accepted[2]) + 4'(tile_accepted[3]);

  logic [7:0] fine_queue_empty;
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fine_queue_empty[i] = tile_count[4*i +: 4] == 4'd0;
    end
  end
  assign fine_idle = &fine_queue_empty && &tile_idle;

  // ----------------------------------------------------------------------------
  // Coarse queues
  // ----------------------------------------------------------------------------
  // Coarse masses are the fine ones shifted right by 4. The sum limit of the
  // combine's first step is applied here, before the entry is stored.
  logic [3:0] coarse_empty;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < 2; s++) begin : g_sensor
      logic [31:0] word;
      logic [3:0]  free;
      logic [3:0]  occ;
      logic [4:0]  sum;
      logic [3:0]  count;

      assign word = step_word[32*s +: 32];
      assign free = coarse_hit[s] ? word[23:20] : word[7:4];
      assign occ  = coarse_hit[s] ? word[31:28] : word[15:12];
      assign sum  = {1'b0, free} + {1'b0, occ};

      xbar_queue #(
        .WIDTH (19),
        .DEPTH (DEPTH)
      ) u_queue (
        .clk_map    (clk_map),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (coarse_valid[s] && coarse_bank[s] == 1'(b)),
        .push_data  ({coarse_addr[9*s +: 9], coarse_byte[2*s +: 2], free,
                      (sum > 5'd15) ? 4'(4'd15 - free) : occ}),
        .pop        (coarse_head_pop[2*b + s]),
        .head_valid (coarse_head_valid[2*b + s]),
        .head_data  (coarse_head_data[19*(2*b + s) +: 19]),
        .count      (count)
      );

      assign coarse_count[8*s + 4*b +: 4] = count;
      assign coarse_empty[2*b + s]        = count == 4'd0;
    end
  end

  assign coarse_queues_empty = &coarse_empty;

endmodule
