// ============================================================================
// tile_clear_engine.sv : post-reset sweep and strip clears of a tile
// ============================================================================
module tile_clear_engine (
  input  logic       clk,
  input  logic       rst_n,

  // Clear port
  input  logic       clr_valid,
  output logic       clr_ready,
  input  logic       clr_axis,
  input  logic [6:0] clr_index,

  // Update pipeline state
  input  logic       lanes_empty_next,
  input  logic       pipe_empty,

  // Status
  output logic       init_done,
  output logic       idle_next,
  output logic       write_busy,

  // Bank port B
  output logic [3:0] clear_en,
  output logic [8:0] clear_addr,
  output logic [1:0] clear_half
);

  typedef enum logic [1:0] {
    SWEEP,
    IDLE,
    DRAIN,
    WRITE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [8:0] count;
  logic [8:0] count_next;
  logic [3:0] next_en;
  logic [8:0] next_addr;
  logic       axis;
  logic [5:0] strip;
  logic [1:0] next_half;
  logic       accept;
  logic       init_done_next;

  assign accept = clr_valid & clr_ready;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    count_next = count;
    next_en    = 4'b0000;
    next_addr  = count;
    next_half  = 2'b11;
    unique case (state)
      SWEEP: begin
        next_en    = 4'b1111;
        count_next = count + 9'd1;
        if (count == 9'd511) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        count_next = 9'd0;
        if (accept) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (pipe_empty) begin
          state_next = WRITE;
        end
      end
      WRITE: begin
        count_next = count + 9'd1;
        if (axis) begin
          // Row: banks {y[0], x[0]}, words {y[5:1], x[5:2]}, both halves
          next_en   = strip[0] ? 4'b1100 : 4'b0011;
          next_addr = {strip[5:1], count[3:0]};
          if (count[3:0] == 4'd15) begin
            state_next = IDLE;
          end
        end else begin
          // Column: banks {y[0], x[0]}, words {y[5:1], x[5:2]}, half x[1]
          next_en   = strip[0] ? 4'b1010 : 4'b0101;
          next_addr = {count[4:0], strip[5:2]};
          next_half = strip[1] ? 2'b10 : 2'b01;
          if (count[4:0] == 5'd31) begin
            state_next = IDLE;
          end
        end
      end
    endcase
  end

  assign init_done_next = init_done | (state == IDLE);
  assign idle_next      = init_done_next & (state_next == IDLE);
  assign write_busy     = (state == SWEEP) | (state == WRITE);

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= SWEEP;
      count     <= 9'd0;
      init_done <= 1'b0;
      clr_ready <= 1'b0;
    end else begin
      state     <= state_next;
      count     <= count_next;
      init_done <= init_done_next;
      clr_ready <= idle_next & lanes_empty_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      axis  <= clr_axis;
      strip <= clr_index[6:1];
    end
  end

  // --------------------------------------------------------------------------
  // Bank write registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_en <= 4'b0000;
    end else begin
      clear_en <= next_en;
    end
  end

  always_ff @(posedge clk) begin
    clear_addr <= next_addr;
    clear_half <= next_half;
  end

endmodule
