// ============================================================================
// coarse_map.sv : coarse banks, queries, strip clears and sweep
// ============================================================================
module coarse_map (
  input  logic            clk_map,
  input  logic            rst_n,
  input  logic            scan_mode,

  // Queue heads, field 2*bank + sensor
  input  logic [3:0]      head_valid,
  input  logic [4*19-1:0] head_data,
  output logic [3:0]      head_pop,

  // Query router
  input  logic            coarse_qry_valid,
  input  logic [9:0]      coarse_qry_addr,
  output logic            coarse_rsp_valid,
  output logic [31:0]     coarse_rsp_data,

  // Strip clears
  input  logic            clr_valid,
  input  logic            clr_axis,
  input  logic [5:0]      clr_index,
  output logic            clr_ready,
  output logic            clr_idle,

  output logic            sweep_done,
  output logic            idle
);

  // ----------------------------------------------------------------------------
  // Query port
  // ----------------------------------------------------------------------------
  // Cells 4X to 4X+3 of row cy share one word, {cy, X[3:1]}, in bank
  // X[0] ^ cy[0]. The router sends at most one query in two cycles, so the
  // second entry only covers a query arriving behind a held one.
  logic [1:0]      port_valid;
  logic [1:0][9:0] port_word;
  logic [9:0]      arrival;
  logic [1:0]      lane_qry_issue;
  logic            port_pop;
  logic            port_bank;

  assign port_bank = port_word[0][9];
  assign port_pop  = |lane_qry_issue;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      case ({coarse_qry_valid, port_pop})
        2'b10:   port_valid <= {port_valid[0], 1'b1};
        2'b01:   port_valid <= {1'b0, port_valid[1]};
        default: port_valid <= port_valid;
      endcase
    end
  end

  assign arrival = {coarse_qry_addr[0] ^ coarse_qry_addr[4], coarse_qry_addr[9:4], coarse_qry_addr[3:1]};

  always_ff @(posedge clk_map) begin
    if (port_pop) begin
      port_word[0] <= port_valid[1] ? port_word[1] : arrival;
    end else if (coarse_qry_valid && !port_valid[0]) begin
      port_word[0] <= arrival;
    end
    if (coarse_qry_valid) begin
      port_word[1] <= arrival;
    end
  end

  // ----------------------------------------------------------------------------
  // Sweep and strip clears
  // ----------------------------------------------------------------------------
  // A column cx is cleared in both banks at once, 32 words each, where bank b
  // holds the rows with cy[0] = b ^ cx[2]. A row takes 8 words per bank and
  // the sweep after reset writes all 512.
  typedef enum logic [1:0] {
    SWEEP,
    WAIT,
    COLUMN,
    ROW
  } clear_t;

  clear_t     clear_state;
  logic [8:0] clear_count;
  logic [5:0] clear_index;
  logic       clear_last;

  assign clr_ready  = clear_state == WAIT;
  assign clear_last = (clear_state == SWEEP  && clear_count == 9'd511)
                   || (clear_state == COLUMN && clear_count == 9'd31)
                   || (clear_state == ROW    && clear_count == 9'd7);

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      clear_state <= SWEEP;
      clear_count <= '0;
      clear_index <= '0;
      sweep_done  <= 1'b0;
    end else begin
      case (clear_state)
        WAIT: begin
          clear_count <= '0;
          if (clr_valid && clr_axis) begin
            clear_state <= ROW;
            clear_index <= clr_index;
          end else if (clr_valid) begin
            clear_state <= COLUMN;
            clear_index <= clr_index;
          end
        end
        default: begin
          clear_count <= clear_count + 9'd1;
          if (clear_last) begin
            clear_state <= WAIT;
            sweep_done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------
  logic [1:0]       lane_rsp_valid;
  logic [1:0][31:0] lane_rsp_data;
  logic [1:0]       lane_idle;

  for (genvar b = 0; b < 2; b++) begin : g_lane
    logic [8:0] wr_word;
    logic [3:0] wr_mask;

    always_comb begin
      case (clear_state)
        COLUMN: begin
          wr_word = {clear_count[4:0], 1'(b) ^ clear_index[2], clear_index[5:3]};
          wr_mask = 4'b0001 << clear_index[1:0];
        end
        ROW: begin
          wr_word = {clear_index, clear_count[2:0]};
          wr_mask = 4'b1111;
        end
        default: begin
          wr_word = clear_count;
          wr_mask = 4'b1111;
        end
      endcase
    end

    coarse_lane u_lane (
      .clk_map    (clk_map),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .head_valid (head_valid[2*b +: 2]),
      .head_data  (head_data[38*b +: 38]),
      .head_pop   (head_pop[2*b +: 2]),
      .qry_valid  (port_valid[0] && port_bank == 1'(b)),
      .qry_word   (port_word[0][8:0]),
      .qry_issue  (lane_qry_issue[b]),
      .rsp_valid  (lane_rsp_valid[b]),
      .rsp_data   (lane_rsp_data[b]),
      .wr_valid   (clear_state != WAIT),
      .wr_word    (wr_word),
      .wr_mask    (wr_mask),
      .idle       (lane_idle[b])
    );
  end

  // ----------------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      coarse_rsp_valid <= 1'b0;
    end else begin
      coarse_rsp_valid <= |lane_rsp_valid;
    end
  end

  always_ff @(posedge clk_map) begin
    if (|lane_rsp_valid) begin
      coarse_rsp_data <= lane_rsp_valid[1] ? lane_rsp_data[1] : lane_rsp_data[0];
    end
  end

  assign clr_idle = clear_state == WAIT && &lane_idle;
  assign idle     = clr_idle && port_valid == '0;

endmodule
