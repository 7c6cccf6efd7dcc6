// ============================================================================
// grid_tile.sv : hardened partition holding a quarter of the fine map
// ============================================================================
module grid_tile #(
  parameter int LANES = grid_pkg::LANES
) (
  input  logic                 clk_map,
  input  logic                 map_rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out,
  input  logic [LANES-1:0]     upd_valid,
  output logic [LANES-1:0]     upd_ready,
  input  logic [12*LANES-1:0]  upd_cell,
  input  logic [8*LANES-1:0]   upd_free,
  input  logic [8*LANES-1:0]   upd_occ,
  input  logic                 clr_valid,
  output logic                 clr_ready,
  input  logic                 clr_axis,
  input  logic [6:0]           clr_index,
  input  logic                 qry_valid,
  input  logic [11:0]          qry_cell,
  output logic                 rsp_valid,
  output logic [15:0]          rsp_data,
  output logic                 init_done
);

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Stamps count accept events. Unissued entries span at most 2*LANES of
  // them, and one more bit lets the difference of two stamps order them.
  localparam int STAMP_W = $clog2(2 * LANES) + 1;

  function automatic logic older(
    input logic [STAMP_W-1:0] stamp_a,
    input int                 lane_a,
    input logic [STAMP_W-1:0] stamp_b,
    input int                 lane_b
  );
    logic [STAMP_W-1:0] diff;
    diff = stamp_a - stamp_b;
    return diff[STAMP_W-1] | ((diff == '0) & (lane_a < lane_b));
  endfunction

  function automatic logic same_word(
    input logic [11:0] cell_a,
    input logic [11:0] cell_b
  );
    return {cell_a[11:2], cell_a[0]} == {cell_b[11:2], cell_b[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Update port
  // --------------------------------------------------------------------------

  logic                          idle_next;
  logic [LANES-1:0]              push;
  logic [LANES-1:0]              pop;
  logic [STAMP_W-1:0]            accept_stamp;

  logic [LANES-1:0]              head_valid;
  logic [LANES-1:0][11:0]        head_cell;
  logic [LANES-1:0][7:0]         head_free;
  logic [LANES-1:0][7:0]         head_occ;
  logic [LANES-1:0][STAMP_W-1:0] head_stamp;
  logic [LANES-1:0]              skid_valid;
  logic [LANES-1:0][STAMP_W-1:0] skid_stamp;
  logic [LANES-1:0]              empty_next;
  logic [LANES-1:0]              full_next;

  assign push = upd_valid & upd_ready;

  always_ff @(posedge clk_map or negedge map_rst_n) begin
    if (!map_rst_n) begin
      upd_ready    <= '0;
      accept_stamp <= '0;
    end else begin
      upd_ready    <= ~full_next & {LANES{idle_next}};
      accept_stamp <= accept_stamp + STAMP_W'(|push);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_buffer
    tile_lane_buffer #(
      .STAMP_W (STAMP_W)
    ) u_buffer (
      .clk        (clk_map),
      .rst_n      (map_rst_n),
      .push       (push[l]),
      .push_cell  (upd_cell[12*l +: 12]),
      .push_free  (upd_free[8*l +: 8]),
      .push_occ   (upd_occ[8*l +: 8]),
      .push_stamp (accept_stamp),
      .pop        (pop[l]),
      .head_valid (head_valid[l]),
      .head_cell  (head_cell[l]),
      .head_free  (head_free[l]),
      .head_occ   (head_occ[l]),
      .head_stamp (head_stamp[l]),
      .skid_valid (skid_valid[l]),
      .skid_stamp (skid_stamp[l]),
      .empty_next (empty_next[l]),
      .full_next  (full_next[l])
    );
  end

  // --------------------------------------------------------------------------
  // Query port and hold queue
  // --------------------------------------------------------------------------

  logic        port_query_valid;
  logic [11:0] port_query_cell;
  logic        queue_valid;
  logic [11:0] queue_cell;
  logic        queue_push;
  logic        queue_pop;

  always_ff @(posedge clk_map or negedge map_rst_n) begin
    if (!map_rst_n) begin
      port_query_valid <= 1'b0;
    end else begin
      port_query_valid <= qry_valid;
    end
  end

  always_ff @(posedge clk_map) begin
    port_query_cell <= qry_cell;
  end

  tile_query_queue u_query_queue (
    .clk        (clk_map),
    .rst_n      (map_rst_n),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_cell  (port_query_cell),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_cell  (queue_cell)
  );

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic                    write_busy;
  logic [3:0]              clear_en;
  logic [8:0]              clear_addr;
  logic [1:0]              clear_half;

  logic [LANES-1:0]        s2_valid;
  logic [LANES-1:0][11:0]  s2_cell;
  logic [LANES-1:0]        s4_valid;
  logic [LANES-1:0][11:0]  s4_cell;
  logic [LANES-1:0]        s5_valid;
  logic [LANES-1:0][11:0]  s5_cell;
  logic [LANES-1:0]        s6_valid;
  logic [LANES-1:0][11:0]  s6_cell;
  logic [LANES-1:0]        s7_valid;
  logic [LANES-1:0][11:0]  s7_cell;
  logic [LANES-1:0][15:0]  result;
  logic [LANES-1:0][15:0]  staged;
  logic [LANES-1:0][15:0]  written;
  logic [LANES-1:0]        lane_active;

  // Query candidate
  logic        query_valid;
  logic [11:0] query_cell;
  logic [1:0]  query_bank;
  logic [8:0]  query_addr;
  logic        query_hold;
  logic        query_issue;

  assign query_valid = queue_valid | port_query_valid;
  assign query_cell  = queue_valid ? queue_cell : port_query_cell;
  assign query_bank  = {query_cell[6], query_cell[0]};
  assign query_addr  = {query_cell[11:7], query_cell[5:2]};

  // Hold a read that the bank would sample on the edge that writes its word,
  // because the macro leaves that read undefined. Lane results and clear writes
  // reach the macro two edges after their own registers, which is the edge
  // that samples a read issued now.
  always_comb begin
    query_hold = clear_en[query_bank] & (clear_addr == query_addr);
    for (int m = 0; m < LANES; m++) begin
      query_hold = query_hold | (s7_valid[m] & same_word(s7_cell[m], query_cell));
    end
  end

  assign query_issue = query_valid & ~query_hold;
  assign queue_push  = port_query_valid & (queue_valid | query_hold);
  assign queue_pop   = queue_valid & query_issue;

  // Update candidates
  logic [LANES-1:0]       lane_clear;
  logic [LANES-1:0]       issue;
  logic [LANES-1:0][1:0]  head_bank;
  logic [LANES-1:0][8:0]  head_addr;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_bank[l]  = {head_cell[l][6], head_cell[l][0]};
      head_addr[l]  = {head_cell[l][11:7], head_cell[l][5:2]};
      lane_clear[l] = head_valid[l] & ~write_busy;

      // Same cell one edge earlier waits for its result
      for (int m = 0; m < LANES; m++) begin
        if (s2_valid[m] && s2_cell[m] == head_cell[l]) begin
          lane_clear[l] = 1'b0;
        end
        if (s7_valid[m] && same_word(s7_cell[m], head_cell[l])) begin
          lane_clear[l] = 1'b0;
        end
      end

      // The query owns its bank, and a held query owns its word
      if (query_valid && query_bank == head_bank[l] && (query_issue || query_addr == head_addr[l])) begin
        lane_clear[l] = 1'b0;
      end
    end
  end

  // Heads issue in acceptance order, two on one edge only to different banks
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      issue[l] = lane_clear[l];
      for (int m = 0; m < LANES; m++) begin
        if (m != l) begin
          if (head_valid[m] && older(head_stamp[m], m, head_stamp[l], l)) begin
            if (!lane_clear[m] || head_bank[m] == head_bank[l]) begin
              issue[l] = 1'b0;
            end
            for (int n = m + 1; n < LANES; n++) begin
              if (n != l && head_valid[n] && older(head_stamp[n], n, head_stamp[l], l) &&
                  head_bank[n] == head_bank[m]) begin
                issue[l] = 1'b0;
              end
            end
          end
          if (skid_valid[m] && older(skid_stamp[m], m, head_stamp[l], l)) begin
            issue[l] = 1'b0;
          end
        end
      end
    end
  end

  assign pop = issue;

  // Port A requests
  logic [3:0]      read_en;
  logic [3:0][8:0] read_addr;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_en[k]   = query_issue & (query_bank == 2'(k));
      read_addr[k] = query_addr & {9{read_en[k]}};
      for (int l = 0; l < LANES; l++) begin
        if (issue[l] && head_bank[l] == 2'(k)) begin
          read_en[k]   = 1'b1;
          read_addr[k] = read_addr[k] | head_addr[l];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update lanes
  // --------------------------------------------------------------------------

  logic [3:0][31:0] bank_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tile_update_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk          (clk_map),
      .rst_n        (map_rst_n),
      .issue_valid  (issue[l]),
      .issue_cell   (head_cell[l]),
      .issue_free   (head_free[l]),
      .issue_occ    (head_occ[l]),
      .all_s4_valid (s4_valid),
      .all_s4_cell  (s4_cell),
      .all_s5_valid (s5_valid),
      .all_s5_cell  (s5_cell),
      .all_s6_valid (s6_valid),
      .all_s6_cell  (s6_cell),
      .all_s7_valid (s7_valid),
      .all_s7_cell  (s7_cell),
      .all_result   (result),
      .all_staged   (staged),
      .all_written  (written),
      .bank_data    (bank_data),
      .s2_valid     (s2_valid[l]),
      .s2_cell      (s2_cell[l]),
      .s4_valid     (s4_valid[l]),
      .s4_cell      (s4_cell[l]),
      .s5_valid     (s5_valid[l]),
      .s5_cell      (s5_cell[l]),
      .s6_valid     (s6_valid[l]),
      .s6_cell      (s6_cell[l]),
      .s7_valid     (s7_valid[l]),
      .s7_cell      (s7_cell[l]),
      .result       (result[l]),
      .staged       (staged[l]),
      .written      (written[l]),
      .active       (lane_active[l])
    );
  end

  // --------------------------------------------------------------------------
  // Clears and sweep
  // --------------------------------------------------------------------------

  tile_clear_engine u_clear (
    .clk              (clk_map),
    .rst_n            (map_rst_n),
    .clr_valid        (clr_valid),
    .clr_ready        (clr_ready),
    .clr_axis         (clr_axis),
    .clr_index        (clr_index),
    .lanes_empty_next (&empty_next),
    .pipe_empty       (~|head_valid & ~|lane_active),
    .init_done        (init_done),
    .idle_next        (idle_next),
    .write_busy       (write_busy),
    .clear_en         (clear_en),
    .clear_addr       (clear_addr),
    .clear_half       (clear_half)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_bank
    tile_bank #(
      .LANES (LANES),
      .BANK  (2'(k))
    ) u_bank (
      .clk        (clk_map),
      .rst_n      (map_rst_n),
      .scan_mode  (scan_mode),
      .read_en    (read_en[k]),
      .read_addr  (read_addr[k]),
      .read_data  (bank_data[k]),
      .lane_valid (s7_valid),
      .lane_cell  (s7_cell),
      .lane_data  (result),
      .clear_en   (clear_en[k]),
      .clear_addr (clear_addr),
      .clear_half (clear_half)
    );
  end

  // --------------------------------------------------------------------------
  // Query response
  // --------------------------------------------------------------------------

  logic       q2_valid;
  logic       q3_valid;
  logic       q4_valid;
  logic [2:0] q2_select;
  logic [2:0] q3_select;
  logic [2:0] q4_select;

  always_ff @(posedge clk_map or negedge map_rst_n) begin
    if (!map_rst_n) begin
      q2_valid  <= 1'b0;
      q3_valid  <= 1'b0;
      q4_valid  <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      q2_valid  <= query_issue;
      q3_valid  <= q2_valid;
      q4_valid  <= q3_valid;
      rsp_valid <= q4_valid;
    end
  end

  always_ff @(posedge clk_map) begin
    q2_select <= {query_bank, query_cell[1]};
    q3_select <= q2_select;
    q4_select <= q3_select;
    rsp_data  <= bank_data[q4_select[2:1]][16*q4_select[0] +: 16];
  end

endmodule
