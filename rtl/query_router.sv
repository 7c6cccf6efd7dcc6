// ============================================================================
// query_router.sv : map query routing and in-order response merge
// ============================================================================
module query_router (
  input  logic        clk_map,
  input  logic        rst_n,
  input  logic        map_ready,
  input  logic        query_hold,
  output logic        query_idle,
  output logic        query_empty,
  input  logic        query_req_valid,
  output logic        query_req_ready,
  input  logic [15:0] query_req_addr,
  output logic        query_rsp_valid,
  input  logic        query_rsp_ready,
  output logic [31:0] query_rsp_data,
  output logic [3:0]  tile_qry_valid,
  output logic [11:0] tile_qry_cell,
  input  logic [3:0]  tile_rsp_valid,
  input  logic [63:0] tile_rsp_data,
  output logic        coarse_qry_valid,
  output logic [9:0]  coarse_qry_addr,
  input  logic        coarse_rsp_valid,
  input  logic [31:0] coarse_rsp_data
);

  // Four response slots also bound every tile and the coarse map to four
  // outstanding queries, because a slot is held until its response has
  // arrived. Raising SLOTS above 4 needs a credit counter per source.
  localparam int SLOTS  = 4;
  localparam int GROUPS = 3;

  // ==========================================================================
  // Request side
  // ==========================================================================

  logic       accept;
  logic [1:0] request_group;

  assign accept        = query_req_valid & query_req_ready;
  assign request_group = query_req_addr[15] ? 2'd2 : {1'b0, query_req_addr[6]};

  // Registers beside the east pins
  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      tile_qry_valid   <= '0;
      coarse_qry_valid <= 1'b0;
    end else begin
      tile_qry_valid[0] <= accept & ~query_req_addr[15] & ~query_req_addr[6];
      tile_qry_valid[1] <= accept & ~query_req_addr[15] & ~query_req_addr[6];
      tile_qry_valid[2] <= accept & ~query_req_addr[15] & query_req_addr[6];
      tile_qry_valid[3] <= accept & ~query_req_addr[15] & query_req_addr[6];
      coarse_qry_valid  <= accept & query_req_addr[15];
    end
  end

  // The address is loaded whenever ready, which keeps query_req_valid off
  // this path. Ready is low in the cycle after an accept, so the cell holds.
  always_ff @(posedge clk_map) begin
    if (query_req_ready) begin
      tile_qry_cell   <= {query_req_addr[12:7], query_req_addr[5:0]};
      coarse_qry_addr <= query_req_addr[9:0];
    end
  end

  // ==========================================================================
  // Response slots
  // ==========================================================================

  logic [1:0]  slot_head;
  logic [1:0]  slot_tail;
  logic [2:0]  slot_count;
  logic [1:0]  slot_group [SLOTS];
  logic        slot_have_low [SLOTS];
  logic        slot_have_high [SLOTS];
  logic [15:0] slot_low [SLOTS];
  logic [15:0] slot_high [SLOTS];

  // Source groups: tile pair 0, tile pair 1, coarse map
  logic        arrive_low_valid [GROUPS];
  logic        arrive_high_valid [GROUPS];
  logic [15:0] arrive_low [GROUPS];
  logic [15:0] arrive_high [GROUPS];

  assign arrive_low_valid[0]  = tile_rsp_valid[0];
  assign arrive_high_valid[0] = tile_rsp_valid[1];
  assign arrive_low_valid[1]  = tile_rsp_valid[2];
  assign arrive_high_valid[1] = tile_rsp_valid[3];
  assign arrive_low_valid[2]  = coarse_rsp_valid;
  assign arrive_high_valid[2] = coarse_rsp_valid;

  assign arrive_low[0]  = tile_rsp_data[15:0];
  assign arrive_high[0] = tile_rsp_data[31:16];
  assign arrive_low[1]  = tile_rsp_data[47:32];
  assign arrive_high[1] = tile_rsp_data[63:48];
  assign arrive_low[2]  = coarse_rsp_data[15:0];
  assign arrive_high[2] = coarse_rsp_data[31:16];

  // Slot tags in request order, one queue per group. The low and high halves
  // of a tile pair arrive independently, so each half has its own read pointer.
  logic [1:0] tag [GROUPS][SLOTS];
  logic [1:0] tag_write [GROUPS];
  logic [1:0] tag_read_low [GROUPS];
  logic [1:0] tag_read_high [GROUPS];
  logic [1:0] target_low [GROUPS];
  logic [1:0] target_high [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      target_low[g]  = tag[g][tag_read_low[g]];
      target_high[g] = tag[g][tag_read_high[g]];
    end
  end

  always_ff @(posedge clk_map) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (accept && request_group == g[1:0]) begin
        tag[g][tag_write[g]] <= slot_tail;
      end
    end
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        tag_write[g]     <= '0;
        tag_read_low[g]  <= '0;
        tag_read_high[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (accept && request_group == g[1:0]) begin
          tag_write[g] <= tag_write[g] + 2'd1;
        end
        if (arrive_low_valid[g]) begin
          tag_read_low[g] <= tag_read_low[g] + 2'd1;
        end
        if (arrive_high_valid[g]) begin
          tag_read_high[g] <= tag_read_high[g] + 2'd1;
        end
      end
    end
  end

  // Slot allocation and half fill
  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_group[s]     <= '0;
        slot_have_low[s]  <= 1'b0;
        slot_have_high[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (accept && slot_tail == s[1:0]) begin
          slot_group[s]     <= request_group;
          slot_have_low[s]  <= 1'b0;
          slot_have_high[s] <= 1'b0;
        end
        for (int g = 0; g < GROUPS; g++) begin
          if (arrive_low_valid[g] && target_low[g] == s[1:0]) begin
            slot_have_low[s] <= 1'b1;
          end
          if (arrive_high_valid[g] && target_high[g] == s[1:0]) begin
            slot_have_high[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_map) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (arrive_low_valid[g] && target_low[g] == s[1:0]) begin
          slot_low[s] <= arrive_low[g];
        end
        if (arrive_high_valid[g] && target_high[g] == s[1:0]) begin
          slot_high[s] <= arrive_high[g];
        end
      end
    end
  end

  // ==========================================================================
  // Head merge and output register
  // ==========================================================================

  // The head slot is the oldest query, so a half arriving for its group in
  // this cycle belongs to it and is merged straight into the output register.
  logic [1:0]  head_group;
  logic        head_low_ready;
  logic        head_high_ready;
  logic        head_done;
  logic [31:0] head_data;
  logic        output_load;
  logic        pop;

  assign head_group      = slot_group[slot_head];
  assign head_low_ready  = slot_have_low[slot_head] | arrive_low_valid[head_group];
  assign head_high_ready = slot_have_high[slot_head] | arrive_high_valid[head_group];
  assign head_done       = (slot_count != 3'd0) & head_low_ready & head_high_ready;

  assign head_data[15:0]  = slot_have_low[slot_head] ? slot_low[slot_head] : arrive_low[head_group];
  assign head_data[31:16] = slot_have_high[slot_head] ? slot_high[slot_head] : arrive_high[head_group];

  // query_rsp_ready arrives late, so it only enables the register and the pop
  assign output_load = ~query_rsp_valid | query_rsp_ready;
  assign pop         = output_load & head_done;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      query_rsp_valid <= 1'b0;
    end else if (output_load) begin
      query_rsp_valid <= head_done;
    end
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      query_rsp_data <= '0;
    end else if (pop) begin
      query_rsp_data <= head_data;
    end
  end

  // ==========================================================================
  // Credits, ready and idle
  // ==========================================================================

  logic ready_next;

  // A slot freed on this edge is counted one cycle later, to keep
  // query_rsp_ready out of the ready register.
  assign ready_next = map_ready & ~query_hold & ~accept & (slot_count != SLOTS[2:0]);

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      slot_head  <= '0;
      slot_tail  <= '0;
      slot_count <= '0;
    end else begin
      if (pop) begin
        slot_head <= slot_head + 2'd1;
      end
      if (accept) begin
        slot_tail <= slot_tail + 2'd1;
      end
      if (accept && !pop) begin
        slot_count <= slot_count + 3'd1;
      end else if (pop && !accept) begin
        slot_count <= slot_count - 3'd1;
      end
    end
  end

  logic idle_held;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      query_req_ready <= 1'b0;
      idle_held       <= 1'b1;
    end else begin
      query_req_ready <= ready_next;
      idle_held       <= ~accept & (slot_count == 3'd0) & ~query_rsp_valid;
    end
  end

  // Ready still reflects the old query_hold for one cycle, so a query can be
  // accepted on the edge after query_hold rises. The scroll controller sees
  // idle only while ready is low, which keeps the request pins off its path.
  assign query_idle  = idle_held & ~query_req_ready;
  assign query_empty = idle_held;

endmodule
