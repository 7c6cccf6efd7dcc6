// ============================================================================
// xbar_tile.sv : lane driver and retry for one tile
// ============================================================================
module xbar_tile
  import grid_pkg::*;
(
  input  logic                 clk_map,
  input  logic                 rst_n,

  // Queue heads, one per sensor, two slots each
  input  logic [1:0]           head_valid,
  input  logic [2*58-1:0]      head_data,
  output logic [1:0]           head_pop,

  // Tile update port
  output logic [LANES-1:0]     upd_valid,
  output logic [12*LANES-1:0]  upd_cell,
  output logic [8*LANES-1:0]   upd_free,
  output logic [8*LANES-1:0]   upd_occ,
  input  logic [LANES-1:0]     upd_ready,

  output logic [LANES-1:0]     ready_seen,
  output logic [1:0]           accepted,
  output logic                 idle
);

  // Lane word: {valid, sensor, cell[11:0], free[7:0], occ[7:0]}
  localparam int LANE_W = 30;

  logic [LANE_W-1:0] present_0;
  logic [LANE_W-1:0] present_1;
  logic [LANE_W-1:0] shadow_0;
  logic [LANE_W-1:0] shadow_1;
  logic [1:0]        ready_q;
  logic [3:0]        taken;
  logic              prefer;

  // ----------------------------------------------------------------------------
  // Candidates
  // ----------------------------------------------------------------------------
  // Candidate order is {preferred sensor slot 0, slot 1, other sensor slot 0,
  // slot 1}. A candidate is held back while an update of the same sensor to
  // the same cell is presented or awaiting its outcome, because a retry could
  // otherwise let the newer one pass it.
  logic [LANE_W-1:0] cand [4];
  logic [3:0]        cand_ok;

  function automatic logic same_cell(input logic [LANE_W-1:0] a, input logic [LANE_W-1:0] b);
    return a[29] && a[28:16] == b[28:16];
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_cand
    logic        sensor;
    logic [28:0] field;

    assign sensor  = (c < 2) ? prefer : !prefer;
    assign field   = sensor ? head_data[58 + 29*(c%2) +: 29] : head_data[29*(c%2) +: 29];
    assign cand[c] = {head_valid[sensor] && field[28] && !taken[2*sensor + c%2], sensor, field[27:0]};
    assign cand_ok[c] = cand[c][29]
                     && !same_cell(present_0, cand[c]) && !same_cell(present_1, cand[c])
                     && !same_cell(shadow_0, cand[c])  && !same_cell(shadow_1, cand[c]);
  end

  // ----------------------------------------------------------------------------
  // Lane assignment
  // ----------------------------------------------------------------------------
  // A lane whose last update was refused repeats it. The first free lane takes
  // the first candidate in preferred order, the second free lane the first of
  // the other sensor's candidates, so both sensors move when both have work.
  logic              retry_0;
  logic              retry_1;
  logic [1:0]        first_pick;
  logic [1:0]        second_pick;
  logic              first_found;
  logic              second_found;
  logic [3:0]        picked;
  logic [LANE_W-1:0] next_0;
  logic [LANE_W-1:0] next_1;

  assign retry_0 = shadow_0[29] && !ready_q[0];
  assign retry_1 = shadow_1[29] && !ready_q[1];

  always_comb begin
    first_found = 1'b1;
    if (cand_ok[0]) begin
      first_pick = 2'd0;
    end else if (cand_ok[1]) begin
      first_pick = 2'd1;
    end else if (cand_ok[2]) begin
      first_pick = 2'd2;
    end else begin
      first_pick  = 2'd3;
      first_found = cand_ok[3];
    end

    second_found = 1'b1;
    if (cand_ok[2] && first_pick != 2'd2) begin
      second_pick = 2'd2;
    end else if (cand_ok[3] && first_pick != 2'd3) begin
      second_pick = 2'd3;
    end else if (cand_ok[0] && first_pick != 2'd0) begin
      second_pick = 2'd0;
    end else begin
      second_pick  = 2'd1;
      second_found = cand_ok[1] && first_pick != 2'd1;
    end

    picked = 4'b0000;
    next_0 = '0;
    next_1 = '0;
    if (retry_0) begin
      next_0 = shadow_0;
    end else if (first_found) begin
      next_0             = cand[first_pick];
      picked[first_pick] = 1'b1;
    end
    if (retry_1) begin
      next_1 = shadow_1;
    end else if (!retry_0 && second_found) begin
      next_1              = cand[second_pick];
      picked[second_pick] = 1'b1;
    end else if (retry_0 && first_found) begin
      next_1             = cand[first_pick];
      picked[first_pick] = 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Head bookkeeping
  // ----------------------------------------------------------------------------
  logic [3:0] taken_now;
  logic [3:0] remaining;

  assign taken_now = prefer ? {picked[1:0], picked[3:2]} : {picked[3:2], picked[1:0]};
  assign remaining = {head_data[115], head_data[86], head_data[57], head_data[28]} & ~taken;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_pop[s] = head_valid[s] && remaining[2*s +: 2] != 2'b00
                 && (remaining[2*s +: 2] & ~taken_now[2*s +: 2]) == 2'b00;
    end
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      taken  <= '0;
      prefer <= 1'b0;
    end else begin
      taken[1:0] <= head_pop[0] ? 2'b00 : (taken[1:0] | taken_now[1:0]);
      taken[3:2] <= head_pop[1] ? 2'b00 : (taken[3:2] | taken_now[3:2]);
      prefer     <= !prefer;
    end
  end

  // ----------------------------------------------------------------------------
  // Lane registers
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      ready_q   <= '0;
      present_0 <= '0;
      present_1 <= '0;
      shadow_0  <= '0;
      shadow_1  <= '0;
    end else begin
      ready_q   <= upd_ready;
      present_0 <= next_0;
      present_1 <= next_1;
      shadow_0  <= present_0;
      shadow_1  <= present_1;
    end
  end

  // ----------------------------------------------------------------------------
  // Tile pins and status
  // ----------------------------------------------------------------------------
  assign upd_valid  = {present_1[29], present_0[29]};
  assign upd_cell   = {present_1[27:16], present_0[27:16]};
  assign upd_free   = {present_1[15:8], present_0[15:8]};
  assign upd_occ    = {present_1[7:0], present_0[7:0]};
  assign ready_seen = ready_q;
  assign accepted   = 2'(shadow_0[29] && ready_q[0]) + 2'(shadow_1[29] && ready_q[1]);
  assign idle       = !present_0[29] && !present_1[29] && !shadow_0[29] && !shadow_1[29];

endmodule
