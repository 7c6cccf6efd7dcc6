// ============================================================================
// tile_update_lane.sv : update lane from issue to bank write
// ============================================================================
module tile_update_lane #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Issued update
  input  logic                   issue_valid,
  input  logic [11:0]            issue_cell,
  input  logic [7:0]             issue_free,
  input  logic [7:0]             issue_occ,

  // Writes in flight in every lane
  input  logic [LANES-1:0]       all_s4_valid,
  input  logic [LANES-1:0][11:0] all_s4_cell,
  input  logic [LANES-1:0]       all_s5_valid,
  input  logic [LANES-1:0][11:0] all_s5_cell,
  input  logic [LANES-1:0]       all_s6_valid,
  input  logic [LANES-1:0][11:0] all_s6_cell,
  input  logic [LANES-1:0]       all_s7_valid,
  input  logic [LANES-1:0][11:0] all_s7_cell,
  input  logic [LANES-1:0][15:0] all_result,
  input  logic [LANES-1:0][15:0] all_staged,
  input  logic [LANES-1:0][15:0] all_written,

  // Bank read registers
  input  logic [3:0][31:0]       bank_data,

  // Stage state
  output logic                   s2_valid,
  output logic [11:0]            s2_cell,
  output logic                   s4_valid,
  output logic [11:0]            s4_cell,
  output logic                   s5_valid,
  output logic [11:0]            s5_cell,
  output logic                   s6_valid,
  output logic [11:0]            s6_cell,
  output logic                   s7_valid,
  output logic [11:0]            s7_cell,
  output logic [15:0]            result,
  output logic [15:0]            staged,
  output logic [15:0]            written,
  output logic                   active
);

  // --------------------------------------------------------------------------
  // Issue register and forwarding match
  // --------------------------------------------------------------------------

  logic [7:0] s2_free;
  logic [7:0] s2_occ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_cell <= issue_cell;
    s2_free <= issue_free;
    s2_occ  <= issue_occ;
  end

  // Take the result of an update issued 2 to 5 edges earlier to the same
  // cell instead of the bank word, because it is written after this read.
  logic [LANES-1:0] match2;
  logic [LANES-1:0] match3;
  logic [LANES-1:0] match4;
  logic [LANES-1:0] match5;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      match2[m] = all_s4_valid[m] & (all_s4_cell[m] == s2_cell);
      match3[m] = all_s5_valid[m] & (all_s5_cell[m] == s2_cell);
      match4[m] = all_s6_valid[m] & (all_s6_cell[m] == s2_cell);
      match5[m] = all_s7_valid[m] & (all_s7_cell[m] == s2_cell);
    end
  end

  // --------------------------------------------------------------------------
  // Bank access
  // --------------------------------------------------------------------------

  logic             s3_valid;
  logic [11:0]      s3_cell;
  logic [7:0]       s3_free;
  logic [7:0]       s3_occ;
  logic [LANES-1:0] s3_fwd2;
  logic [LANES-1:0] s3_fwd3;
  logic [LANES-1:0] s3_fwd4;
  logic [LANES-1:0] s3_fwd5;

  logic [7:0]       s4_free;
  logic [7:0]       s4_occ;
  logic [LANES-1:0] s4_fwd2;
  logic [LANES-1:0] s4_fwd3;
  logic [LANES-1:0] s4_fwd4;
  logic [LANES-1:0] s4_fwd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_cell <= s2_cell;
    s3_free <= s2_free;
    s3_occ  <= s2_occ;
    s3_fwd2 <= match2;
    s3_fwd3 <= match3;
    s3_fwd4 <= match4;
    s3_fwd5 <= match5;
    s4_cell <= s3_cell;
    s4_free <= s3_free;
    s4_occ  <= s3_occ;
    s4_fwd2 <= s3_fwd2;
    s4_fwd3 <= s3_fwd3;
    s4_fwd4 <= s3_fwd4;
    s4_fwd5 <= s3_fwd5;
  end

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------

  logic [31:0] read_word;
  logic [15:0] read_half;
  logic [15:0] fwd3_data;
  logic [15:0] fwd4_data;
  logic [15:0] fwd5_data;
  logic [15:0] operand;

  assign read_word = bank_data[{s4_cell[6], s4_cell[0]}];
  assign read_half = s4_cell[1] ? read_word[31:16] : read_word[15:0];

  always_comb begin
    fwd3_data = '0;
    fwd4_data = '0;
    fwd5_data = '0;
    for (int m = 0; m < LANES; m++) begin
      fwd3_data = fwd3_data | (all_result[m] & {16{s4_fwd3[m]}});
      fwd4_data = fwd4_data | (all_staged[m] & {16{s4_fwd4[m]}});
      fwd5_data = fwd5_data | (all_written[m] & {16{s4_fwd5[m]}});
    end
  end

  always_comb begin
    if (|s4_fwd3) begin
      operand = fwd3_data;
    end else if (|s4_fwd4) begin
      operand = fwd4_data;
    end else if (|s4_fwd5) begin
      operand = fwd5_data;
    end else begin
      operand = read_half;
    end
  end

  logic [7:0]       s5_free;
  logic [7:0]       s5_occ;
  logic [15:0]      s5_operand;
  logic [LANES-1:0] s5_fwd2;
  logic             s5_use_operand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_cell        <= s4_cell;
    s5_free        <= s4_free;
    s5_occ         <= s4_occ;
    s5_operand     <= operand;
    s5_fwd2        <= s4_fwd2;
    s5_use_operand <= ~|s4_fwd2;
  end

  // --------------------------------------------------------------------------
  // Combine
  // --------------------------------------------------------------------------

  // The update two edges ahead finishes on the edge that loads this stage.
  // Its result bypasses the operand register. All sources are picked by
  // registered selects in one AND-OR, because this select starts the
  // combine's first stage.
  logic [15:0] cell_value;

  always_comb begin
    cell_value = s5_operand & {16{s5_use_operand}};
    for (int m = 0; m < LANES; m++) begin
      cell_value = cell_value | (all_result[m] & {16{s5_fwd2[m]}});
    end
  end

  mass_combine_fine u_combine (
    .clk       (clk),
    .in_valid  (s5_valid),
    .cell_free (cell_value[7:0]),
    .cell_occ  (cell_value[15:8]),
    .upd_free  (s5_free),
    .upd_occ   (s5_occ),
    .out_valid (),
    .out_free  (result[7:0]),
    .out_occ   (result[15:8])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_cell <= s5_cell;
  end

  // --------------------------------------------------------------------------
  // Result stage
  // --------------------------------------------------------------------------

  // The result stays in the lane for one edge and the banks take it into
  // their write registers on the next, because the reciprocal multiply and
  // the wire to a bank corner do not fit in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    s7_cell <= s6_cell;
  end

  // Copies of the words in the bank write registers and at the macro
  always_ff @(posedge clk) begin
    staged  <= result;
    written <= staged;
  end

  assign active = s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid;

endmodule
