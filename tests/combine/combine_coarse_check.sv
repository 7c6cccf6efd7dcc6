// ============================================================================
// combine_coarse_check.sv : exhaustive coarse combine comparison
// ============================================================================
module combine_check (
  input logic clk
);

  import grid_model_pkg::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic       in_valid;
  logic [3:0] cell_free;
  logic [3:0] cell_occ;
  logic [3:0] upd_free;
  logic [3:0] upd_occ;
  logic       out_valid;
  logic [3:0] out_free;
  logic [3:0] out_occ;

  // The coarse lane limits an update's masses to a sum of 15 before the
  // combine, so the unit sees only such pairs
  logic [3:0] upd_occ_limited;

  assign upd_occ_limited = (5'(upd_free) + 5'(upd_occ) > 5'd15) ? 4'(15 - upd_free) : upd_occ;

  mass_combine_coarse u_coarse (
    .clk_map     (clk),
    .rst_n       (1'b1),
    .in_valid    (in_valid),
    .in_tag      ('0),
    .in_free_old (cell_free),
    .in_occ_old  (cell_occ),
    .in_free_new (upd_free),
    .in_occ_new  (upd_occ_limited),
    .c1_valid    (),
    .c1_tag      (),
    .c2_valid    (out_valid),
    .c2_tag      (),
    .out_free    (out_free),
    .out_occ     (out_occ)
  );

  // ==========================================================================
  // Cells with free + occupied <= 14
  // ==========================================================================
  localparam int CELL_COUNT = 15 * 16 / 2;

  bit [7:0]  cells [CELL_COUNT];
  int        first_cell;
  int        last_cell;
  int        cell_stride;

  initial begin
    int count;
    count = 0;
    for (int free_mass = 0; free_mass <= 14; free_mass++)
      for (int occ_mass = 0; free_mass + occ_mass <= 14; occ_mass++) begin
        cells[count] = {occ_mass[3:0], free_mass[3:0]};
        count++;
      end
    if (!$value$plusargs("first=%d", first_cell))
      first_cell = 0;
    if (!$value$plusargs("last=%d", last_cell))
      last_cell = CELL_COUNT;
    if (!$value$plusargs("stride=%d", cell_stride))
      cell_stride = 1;
    if (last_cell > CELL_COUNT)
      last_cell = CELL_COUNT;
  end

  // ==========================================================================
  // Stimulus and comparison
  // ==========================================================================
  int        cycle;
  int        cell_number;
  bit [8:0]  update;
  bit        done;
  int        drain;
  bit        expect_valid [2];
  bit [7:0]  expect_value [2];
  bit [7:0]  operand      [2];
  bit [7:0]  masses       [2];
  longint    checked;
  longint    errors;
  longint    valid_errors;

  initial begin
    cycle        = 0;
    cell_number  = -1;
    update       = '0;
    done         = 1'b0;
    drain        = 0;
    checked      = 0;
    errors       = 0;
    valid_errors = 0;
    in_valid     = 1'b0;
    foreach (expect_valid[i])
      expect_valid[i] = 1'b0;
  end

  // A bubble every 61 cycles checks that out_valid follows in_valid
  function automatic bit bubble(int at_cycle);
    return (at_cycle % 61) == 17;
  endfunction

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;

    // Results of the inputs taken two edges ago
    if (cycle >= 4) begin
      if (out_valid !== expect_valid[1]) begin
        valid_errors <= valid_errors + 1;
        if (valid_errors < 10)
          $display("MISMATCH out_valid at cycle %0d is %b, expected %b", cycle, out_valid, expect_valid[1]);
      end
      if (expect_valid[1]) begin
        checked <= checked + 1;
        if ({out_occ, out_free} !== expect_value[1]) begin
          errors <= errors + 1;
          if (errors < 10)
            $display("MISMATCH coarse cell free %0d occ %0d update free %0d occ %0d: got free %0d occ %0d, expected free %0d occ %0d",
                     operand[1][3:0], operand[1][7:4], masses[1][3:0], masses[1][7:4],
                     out_free, out_occ, expect_value[1][3:0], expect_value[1][7:4]);
        end
      end
    end

    // Expected value of the inputs taken on this edge
    expect_valid[1] <= expect_valid[0];
    expect_value[1] <= expect_value[0];
    operand[1]      <= operand[0];
    masses[1]       <= masses[0];
    expect_valid[0] <= in_valid;
    expect_value[0] <= combine_coarse({cell_occ, cell_free}, upd_free, upd_occ);
    operand[0]      <= {cell_occ, cell_free};
    masses[0]       <= {upd_occ, upd_free};

    // Next combination, every update pair against each cell_number
    if (cycle < 3 || bubble(cycle) || done) begin
      in_valid  <= 1'b0;
      cell_free <= 4'($urandom);
      cell_occ  <= 4'($urandom);
      upd_free  <= 4'($urandom);
      upd_occ   <= 4'($urandom);
    end else begin
      int        next_cell;
      bit [8:0]  next_update;
      next_cell   = cell_number;
      next_update = update;
      if (cell_number < 0 || update == 9'h100) begin
        next_cell   = (cell_number < 0) ? first_cell : cell_number + cell_stride;
        next_update = '0;
      end
      if (next_cell >= last_cell) begin
        done     <= 1'b1;
        in_valid <= 1'b0;
      end else begin
        in_valid  <= 1'b1;
        cell_free <= cells[next_cell][3:0];
        cell_occ  <= cells[next_cell][7:4];
        upd_free  <= next_update[3:0];
        upd_occ   <= next_update[7:4];
        cell_number      <= next_cell;
        update    <= next_update + 1;
      end
    end

    if (done) begin
      drain <= drain + 1;
      if (drain == 4) begin
        $display("COMBINE coarse cells %0d to %0d stride %0d checked %0d out_valid_errors %0d mismatches %0d",
                 first_cell, last_cell, cell_stride, checked, valid_errors, errors + valid_errors);
        $finish;
      end
    end
  end

endmodule
