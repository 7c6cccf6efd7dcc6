// ============================================================================
// scroll_ctrl.sv : ego-motion port, origin and strip clears
// ============================================================================
module scroll_ctrl
  import grid_pkg::*;
(
  input  logic                 clk_map,
  input  logic                 rst_n,

  // Ego-motion pins
  input  logic                 ego_valid,
  output logic                 ego_ready,
  input  logic [31:0]          ego_data,

  input  logic                 map_ready,

  // Ray order against ego-motion words
  output logic [1:0]           wait_init,
  output logic                 apply,

  output logic [15:0]          origin_x,
  output logic [15:0]          origin_y,

  // Drain
  input  logic                 rays_drained,
  input  logic                 updates_drained,
  input  logic                 query_idle,
  output logic                 query_hold,
  output logic                 scroll_busy,

  // Tile clear ports
  output logic [TILES-1:0]     tile_clr_valid,
  output logic [TILES-1:0]     tile_clr_axis,
  output logic [7*TILES-1:0]   tile_clr_index,
  input  logic [TILES-1:0]     tile_clr_ready,
  input  logic [TILES*LANES-1:0] tile_upd_ready_seen,

  // Coarse clears
  output logic                 coarse_clr_valid,
  output logic                 coarse_clr_axis,
  output logic [5:0]           coarse_clr_index,
  input  logic                 coarse_clr_ready,
  input  logic                 coarse_clr_idle,

  output logic                 clear_active,
  output logic                 ego_pending
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    CLEAR,
    SETTLE
  } state_t;

  state_t state;
  state_t state_next;

  // ----------------------------------------------------------------------------
  // Ego-motion pin register
  // ----------------------------------------------------------------------------
  // One word may arrive on the edge that starts a scroll. It waits here and
  // ego_ready stays low until the scroll ends.
  logic        ego_held;
  logic        ego_new;
  logic [31:0] ego_word;
  logic        take;

  assign take = ego_held && state == IDLE;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      ego_held <= 1'b0;
      ego_new  <= 1'b0;
    end else begin
      ego_new <= ego_valid && ego_ready;
      if (ego_valid && ego_ready) begin
        ego_held <= 1'b1;
      end else if (take) begin
        ego_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_map) begin
    if (ego_ready) begin
      ego_word <= ego_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Accumulators
  // ----------------------------------------------------------------------------
  logic [21:0] acc_x;
  logic [21:0] acc_y;
  logic [21:0] sum_x;
  logic [21:0] sum_y;
  logic        moves;

  // The integer part moves unless the word's integer part and the carry out
  // of the fraction cancel, which avoids waiting for the full sums.
  logic [6:0] frac_x;
  logic [6:0] frac_y;
  logic       still_x;
  logic       still_y;

  assign sum_x   = acc_x + {{6{ego_word[15]}}, ego_word[15:0]};
  assign sum_y   = acc_y + {{6{ego_word[31]}}, ego_word[31:16]};
  assign frac_x  = {1'b0, acc_x[5:0]} + {1'b0, ego_word[5:0]};
  assign frac_y  = {1'b0, acc_y[5:0]} + {1'b0, ego_word[21:16]};
  assign still_x = frac_x[6] ? ego_word[15:6] == 10'h3FF : ego_word[15:6] == 10'h000;
  assign still_y = frac_y[6] ? ego_word[31:22] == 10'h3FF : ego_word[31:22] == 10'h000;
  assign moves   = !(still_x && still_y);

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      acc_x <= '0;
      acc_y <= '0;
    end else if (take) begin
      acc_x <= sum_x;
      acc_y <= sum_y;
    end
  end

  // ----------------------------------------------------------------------------
  // Pending word count
  // ----------------------------------------------------------------------------
  // pending counts words accepted before the previous edge and not applied.
  // wait_init is its next value, which is exactly the number of unapplied
  // words that precede a ray accepted on this edge.
  logic [1:0] pending;
  logic       settle_done;

  assign apply     = (take && !moves) || (state == SETTLE && settle_done);
  assign wait_init = pending + 2'(ego_new) - 2'(apply);

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= wait_init;
    end
  end

  // ----------------------------------------------------------------------------
  // Strip list
  // ----------------------------------------------------------------------------
  logic [15:0] new_x;
  logic [15:0] new_y;
  logic [15:0] step_x;
  logic [15:0] step_y;
  logic [13:0] coarse_move_x;
  logic [13:0] coarse_move_y;
  logic [15:0] coarse_step_x;
  logic [15:0] coarse_step_y;
  logic [15:0] abs_x;
  logic [15:0] abs_y;
  logic [15:0] coarse_abs_x;
  logic [15:0] coarse_abs_y;
  logic        full_fine;
  logic        full_coarse;

  assign step_x        = new_x - origin_x;
  assign step_y        = new_y - origin_y;
  assign coarse_move_x = new_x[15:2] - origin_x[15:2];
  assign coarse_move_y = new_y[15:2] - origin_y[15:2];
  assign coarse_step_x = {{2{coarse_move_x[13]}}, coarse_move_x};
  assign coarse_step_y = {{2{coarse_move_y[13]}}, coarse_move_y};
  assign abs_x         = step_x[15] ? -step_x : step_x;
  assign abs_y         = step_y[15] ? -step_y : step_y;
  assign coarse_abs_x  = coarse_step_x[15] ? -coarse_step_x : coarse_step_x;
  assign coarse_abs_y  = coarse_step_y[15] ? -coarse_step_y : coarse_step_y;
  assign full_fine     = abs_x >= 16'd128 || abs_y >= 16'd128;
  assign full_coarse   = coarse_abs_x >= 16'd64 || coarse_abs_y >= 16'd64;

  // Fine strips: columns first, then rows
  logic [7:0] fine_cols;
  logic [7:0] fine_rows;
  logic [6:0] fine_col_index;
  logic [6:0] fine_row_index;
  logic       fine_col_down;
  logic       fine_row_down;

  // Coarse strips: columns first, then rows
  logic [6:0] coarse_cols;
  logic [6:0] coarse_rows;
  logic [5:0] coarse_col_index;
  logic [5:0] coarse_row_index;
  logic       coarse_col_down;
  logic       coarse_row_down;

  logic       start_scroll;
  assign start_scroll = take && moves;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      new_x <= '0;
      new_y <= '0;
    end else if (start_scroll) begin
      new_x <= sum_x[21:6];
      new_y <= sum_y[21:6];
    end
  end

  // ----------------------------------------------------------------------------
  // Scroll sequence
  // ----------------------------------------------------------------------------
  logic fine_issued;
  logic coarse_issued;
  logic slots_empty;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:   if (start_scroll) state_next = DRAIN;
      DRAIN:  if (rays_drained && updates_drained && query_idle) state_next = CLEAR;
      CLEAR:  if (fine_issued && coarse_issued && slots_empty && !coarse_clr_valid) state_next = SETTLE;
      SETTLE: if (settle_done) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      ego_ready   <= 1'b0;
      query_hold  <= 1'b0;
      scroll_busy <= 1'b0;
      origin_x    <= '0;
      origin_y    <= '0;
    end else begin
      state       <= state_next;
      ego_ready   <= map_ready && state_next == IDLE;
      query_hold  <= state_next != IDLE;
      scroll_busy <= state_next != IDLE;
      if (state == SETTLE && settle_done) begin
        origin_x <= new_x;
        origin_y <= new_y;
      end
    end
  end

  assign clear_active = state == CLEAR || state == SETTLE;
  assign ego_pending  = ego_held || ego_new;

  // ----------------------------------------------------------------------------
  // Strip counters
  // ----------------------------------------------------------------------------
  // The strip counts and first indices are loaded from the new origin while
  // the scroll drains, where they stay constant. Moves of 128 fine cells or
  // more clear every fine row, and moves of 64 coarse cells every coarse row.
  logic       fine_next;
  logic       coarse_next;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      fine_cols        <= '0;
      fine_rows        <= '0;
      fine_col_index   <= '0;
      fine_row_index   <= '0;
      fine_col_down    <= 1'b0;
      fine_row_down    <= 1'b0;
      coarse_cols      <= '0;
      coarse_rows      <= '0;
      coarse_col_index <= '0;
      coarse_row_index <= '0;
      coarse_col_down  <= 1'b0;
      coarse_row_down  <= 1'b0;
    end else if (state == DRAIN) begin
      fine_col_down    <= step_x[15];
      fine_row_down    <= full_fine ? 1'b0 : step_y[15];
      fine_cols        <= full_fine ? 8'd0 : abs_x[7:0];
      fine_rows        <= full_fine ? 8'd128 : abs_y[7:0];
      fine_col_index   <= step_x[15] ? origin_x[6:0] - 7'd65 : origin_x[6:0] + 7'd64;
      fine_row_index   <= full_fine ? 7'd0 : (step_y[15] ? origin_y[6:0] - 7'd65 : origin_y[6:0] + 7'd64);
      coarse_col_down  <= coarse_step_x[15];
      coarse_row_down  <= full_coarse ? 1'b0 : coarse_step_y[15];
      coarse_cols      <= full_coarse ? 7'd0 : coarse_abs_x[6:0];
      coarse_rows      <= full_coarse ? 7'd64 : coarse_abs_y[6:0];
      coarse_col_index <= coarse_step_x[15] ? origin_x[7:2] - 6'd33 : origin_x[7:2] + 6'd32;
      coarse_row_index <= full_coarse ? 6'd0 : (coarse_step_y[15] ? origin_y[7:2] - 6'd33 : origin_y[7:2] + 6'd32);
    end else begin
      if (fine_next) begin
        if (fine_cols != 8'd0) begin
          fine_cols      <= fine_cols - 8'd1;
          fine_col_index <= fine_col_down ? fine_col_index - 7'd1 : fine_col_index + 7'd1;
        end else begin
          fine_rows      <= fine_rows - 8'd1;
          fine_row_index <= fine_row_down ? fine_row_index - 7'd1 : fine_row_index + 7'd1;
        end
      end
      if (coarse_next) begin
        if (coarse_cols != 7'd0) begin
          coarse_cols      <= coarse_cols - 7'd1;
          coarse_col_index <= coarse_col_down ? coarse_col_index - 6'd1 : coarse_col_index + 6'd1;
        end else begin
          coarse_rows      <= coarse_rows - 7'd1;
          coarse_row_index <= coarse_row_down ? coarse_row_index - 6'd1 : coarse_row_index + 6'd1;
        end
      end
    end
  end

  assign fine_issued   = fine_cols == 8'd0 && fine_rows == 8'd0;
  assign coarse_issued = coarse_cols == 7'd0 && coarse_rows == 7'd0;

  // ----------------------------------------------------------------------------
  // Tile clear slots
  // ----------------------------------------------------------------------------
  // A column goes to the two tiles with t[0] = index[0], a row to the two with
  // t[1] = index[0]. Each tile holds one clear in a slot until the tile takes
  // it. clr_ready is seen one cycle late, so a clear is presented for single
  // cycles and repeated until the registered ready shows it was taken.
  logic             strip_axis;
  logic [6:0]       strip_index;
  logic [TILES-1:0] strip_tiles;
  logic [TILES-1:0] slot_valid;
  logic [TILES-1:0] clr_ready_q;
  logic [TILES-1:0] presented;
  logic [TILES-1:0] taken_by_tile;

  assign strip_axis  = fine_cols == 8'd0;
  assign strip_index = strip_axis ? fine_row_index : fine_col_index;
  assign strip_tiles = strip_axis ? (strip_index[0] ? 4'b1100 : 4'b0011)
                                  : (strip_index[0] ? 4'b1010 : 4'b0101);
  assign fine_next   = state == CLEAR && !fine_issued && (slot_valid & strip_tiles) == '0;
  assign taken_by_tile = presented & clr_ready_q;
  assign slots_empty = slot_valid == '0;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid     <= '0;
      clr_ready_q    <= '0;
      presented      <= '0;
      tile_clr_valid <= '0;
      tile_clr_axis  <= '0;
      tile_clr_index <= '0;
    end else begin
      clr_ready_q <= tile_clr_ready;
      presented   <= tile_clr_valid;
      for (int t = 0; t < TILES; t++) begin
        if (fine_next && strip_tiles[t]) begin
          slot_valid[t]             <= 1'b1;
          tile_clr_axis[t]          <= strip_axis;
          tile_clr_index[7*t +: 7]  <= strip_index;
        end else if (taken_by_tile[t]) begin
          slot_valid[t] <= 1'b0;
        end
        tile_clr_valid[t] <= slot_valid[t] && !taken_by_tile[t] && !tile_clr_valid[t];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Coarse clear requests
  // ----------------------------------------------------------------------------
  assign coarse_next = coarse_clr_valid && coarse_clr_ready;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      coarse_clr_valid <= 1'b0;
      coarse_clr_axis  <= 1'b0;
      coarse_clr_index <= '0;
    end else if (state == CLEAR && !coarse_issued && !coarse_next) begin
      coarse_clr_valid <= 1'b1;
      coarse_clr_axis  <= coarse_cols == 7'd0;
      coarse_clr_index <= (coarse_cols == 7'd0) ? coarse_row_index : coarse_col_index;
    end else if (coarse_next) begin
      coarse_clr_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Settle
  // ----------------------------------------------------------------------------
  // A tile holds upd_ready low from taking a clear until its last clear write
  // is issued. The origin moves after every tile has shown both readies for
  // seven cycles in a row, which covers the late view of the ready outputs and
  // the write itself.
  logic [2:0] settle_count;
  logic       tiles_ready;

  assign tiles_ready = &clr_ready_q && &tile_upd_ready_seen && coarse_clr_idle;
  assign settle_done = settle_count == 3'd7;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (state != SETTLE || !tiles_ready) begin
      settle_count <= '0;
    end else if (!settle_done) begin
      settle_count <= settle_count + 3'd1;
    end
  end

endmodule
