// ============================================================================
// mass_combine_fine.sv : two-stage Dempster-Shafer combine of fine cells
// ============================================================================
module mass_combine_fine (
  input  logic       clk,
  input  logic       in_valid,
  input  logic [7:0] cell_free,
  input  logic [7:0] cell_occ,
  input  logic [7:0] upd_free,
  input  logic [7:0] upd_occ,
  output logic       out_valid,
  output logic [7:0] out_free,
  output logic [7:0] out_occ
);

  // --------------------------------------------------------------------------
  // Reciprocal table
  // --------------------------------------------------------------------------

  localparam int RECIP_W = 17;

  function automatic logic [256*RECIP_W-1:0] build_recip_table();
    logic [256*RECIP_W-1:0] table_bits;
    longint                 numerator;
    longint                 divisor;
    table_bits = '0;
    numerator  = 64'd255 << 24;
    for (int i = 0; i < 256; i++) begin
      divisor = 64'd32768 + 64'd128 * i;
      table_bits[i*RECIP_W +: RECIP_W] = RECIP_W'((numerator + divisor - 1) / divisor);
    end
    return table_bits;
  endfunction

  localparam logic [256*RECIP_W-1:0] RECIP_TABLE = build_recip_table();

  // --------------------------------------------------------------------------
  // Stage 1: products, normalizer, leading-zero shift
  // --------------------------------------------------------------------------

  // Update clamp, taken from the borrow of the update's unknown mass
  logic [7:0] upd_free_rest;
  logic [8:0] upd_diff;
  logic       clamp;
  logic [7:0] occ_in;
  logic [7:0] upd_unknown;

  assign upd_free_rest = ~upd_free;
  assign upd_diff      = {1'b0, upd_free_rest} - {1'b0, upd_occ};
  assign clamp         = upd_diff[8];
  assign occ_in        = clamp ? upd_free_rest : upd_occ;
  assign upd_unknown   = clamp ? 8'd0 : upd_diff[7:0];

  // Fn = (255 - o1) * f2 + f1 * u2 and On = (255 - f1) * o2 + o1 * u2
  logic [7:0]             cell_free_rest;
  logic [7:0]             cell_occ_rest;
  logic [15:0][15:0]      free_rows;
  logic [15:0][15:0]      occ_rows;

  assign cell_free_rest = ~cell_free;
  assign cell_occ_rest  = ~cell_occ;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      free_rows[2*j]   = 16'(cell_occ_rest & {8{upd_free[j]}}) << j;
      free_rows[2*j+1] = 16'(cell_free & {8{upd_unknown[j]}}) << j;
      occ_rows[2*j]    = 16'(cell_free_rest & {8{occ_in[j]}}) << j;
      occ_rows[2*j+1]  = 16'(cell_occ & {8{upd_unknown[j]}}) << j;
    end
  end

  logic [15:0] free_sum;
  logic [15:0] occ_sum;

  tile_sum_tree #(
    .ROWS  (16),
    .WIDTH (16)
  ) u_free_sum (
    .rows (free_rows),
    .sum  (free_sum)
  );

  tile_sum_tree #(
    .ROWS  (16),
    .WIDTH (16)
  ) u_occ_sum (
    .rows (occ_rows),
    .sum  (occ_sum)
  );

  // N = 65025 - f1*o2 - o1*f2 is formed for both clamp cases so that the
  // clamp is off its path. Each product row is negated as its inverted span
  // plus a constant, and all constants are folded into the last row.
  function automatic logic [15:0] normalizer_constant();
    logic [15:0] total;
    total = 16'd65025 + 16'd16;
    for (int j = 0; j < 8; j++) begin
      total = total + 16'd2 * ~(16'h00FF << j);
    end
    return total;
  endfunction

  localparam logic [15:0] NORMALIZER_BASE = normalizer_constant();

  logic [16:0][15:0] plain_rows;
  logic [16:0][15:0] clamped_rows;
  logic [7:0]        plain_span;
  logic [7:0]        clamped_span;
  logic [7:0]        shared_span;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      plain_span          = ~(cell_free & {8{upd_occ[j]}});
      clamped_span        = ~(cell_free & {8{upd_free_rest[j]}});
      shared_span         = ~(cell_occ & {8{upd_free[j]}});
      plain_rows[2*j]     = 16'(plain_span) << j;
      plain_rows[2*j+1]   = 16'(shared_span) << j;
      clamped_rows[2*j]   = 16'(clamped_span) << j;
      clamped_rows[2*j+1] = 16'(shared_span) << j;
    end
    plain_rows[16]   = NORMALIZER_BASE;
    clamped_rows[16] = NORMALIZER_BASE;
  end

  logic [15:0] plain_normalizer;
  logic [15:0] clamped_normalizer;
  logic [15:0] normalizer;

  tile_sum_tree #(
    .ROWS  (17),
    .WIDTH (16)
  ) u_plain_normalizer (
    .rows (plain_rows),
    .sum  (plain_normalizer)
  );

  tile_sum_tree #(
    .ROWS  (17),
    .WIDTH (16)
  ) u_clamped_normalizer (
    .rows (clamped_rows),
    .sum  (clamped_normalizer)
  );

  assign normalizer = clamp ? clamped_normalizer : plain_normalizer;

  // Leading one as a one-hot select instead of a count and a shifter
  logic [15:0] above;
  logic [15:0] leading;
  logic [7:0]  recip_index;
  logic [15:0] free_shifted;
  logic [15:0] occ_shifted;
  logic [15:0] normal_candidate;
  logic        seen;

  always_comb begin
    seen = 1'b0;
    for (int b = 15; b >= 0; b--) begin
      above[b] = seen;
      seen     = seen | normalizer[b];
    end
    leading = normalizer & ~above;
  end

  always_comb begin
    recip_index  = '0;
    free_shifted = '0;
    occ_shifted  = '0;
    for (int b = 0; b < 16; b++) begin
      normal_candidate = normalizer << (15 - b);
      recip_index  = recip_index | (normal_candidate[14:7] & {8{leading[b]}});
      free_shifted = free_shifted | ((free_sum << (15 - b)) & {16{leading[b]}});
      occ_shifted  = occ_shifted | ((occ_sum << (15 - b)) & {16{leading[b]}});
    end
  end

  // Table index split into two one-hot halves for the look-up in stage 2
  logic [15:0] index_high;
  logic [15:0] index_low;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      index_high[i] = recip_index[7:4] == 4'(i);
      index_low[i]  = recip_index[3:0] == 4'(i);
    end
  end

  logic        valid_s1;
  logic        conflict_s1;
  logic [7:0]  cell_free_s1;
  logic [7:0]  cell_occ_s1;
  logic [15:0] high_s1;
  logic [15:0] low_s1;
  logic [15:0] free_s1;
  logic [15:0] occ_s1;

  always_ff @(posedge clk) begin
    valid_s1     <= in_valid;
    conflict_s1  <= normalizer == 16'd0;
    cell_free_s1 <= cell_free;
    cell_occ_s1  <= cell_occ;
    high_s1      <= index_high;
    low_s1       <= index_low;
    free_s1      <= free_shifted;
    occ_s1       <= occ_shifted;
  end

  // --------------------------------------------------------------------------
  // Stage 2: reciprocal, scale, saturate, limit
  // --------------------------------------------------------------------------

  logic [RECIP_W-1:0] recip;
  logic [RECIP_W-1:0] recip_group;

  always_comb begin
    recip = '0;
    for (int h = 0; h < 16; h++) begin
      recip_group = '0;
      for (int l = 0; l < 16; l++) begin
        recip_group = recip_group | (RECIP_TABLE[(16*h+l)*RECIP_W +: RECIP_W] & {RECIP_W{low_s1[l]}});
      end
      recip = recip | (recip_group & {RECIP_W{high_s1[h]}});
    end
  end

  // Radix-4 Booth rows of the shifted masses times the reciprocal. Each
  // negative row carries an inverted sign bit instead of a sign extension,
  // the constants of all rows sit in the free top bits of row 0, and the
  // increment of a negative row sits in the free low bits of the next row.
  localparam logic [32:0] SIGN_CONSTANT = 33'h0AAA00000;

  logic [18:0]      free_digits;
  logic [18:0]      occ_digits;
  logic [8:0][32:0] free_scale_rows;
  logic [8:0][32:0] occ_scale_rows;

  assign free_digits = {2'b00, free_s1, 1'b0};
  assign occ_digits  = {2'b00, occ_s1, 1'b0};

  function automatic logic booth_negative(input logic [2:0] digit);
    return digit[2] & ~(digit[1] & digit[0]);
  endfunction

  function automatic logic [32:0] booth_row(
    input logic [2:0]         digit,
    input logic [RECIP_W-1:0] multiplicand,
    input int                 k,
    input logic               carry_in
  );
    logic        single;
    logic        double;
    logic        negative;
    logic        positive;
    logic [17:0] magnitude;
    logic [32:0] row;
    single    = digit[1] ^ digit[0];
    double    = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    negative  = booth_negative(digit);
    positive  = ~negative;
    magnitude = ({1'b0, multiplicand} & {18{single}}) | ({multiplicand, 1'b0} & {18{double}});
    row       = 33'(magnitude ^ {18{negative}}) << (2 * k);
    if (k == 0) begin
      row = row | SIGN_CONSTANT | (33'({positive, negative, negative}) << 18);
    end else begin
      row = row | (33'(carry_in) << (2 * k - 2));
      if (2 * k + 18 < 33) begin
        row = row | (33'(positive) << (2 * k + 18));
      end
    end
    return row;
  endfunction

  always_comb begin
    free_scale_rows[0] = booth_row(free_digits[2:0], recip, 0, 1'b0);
    occ_scale_rows[0]  = booth_row(occ_digits[2:0], recip, 0, 1'b0);
    for (int k = 1; k < 9; k++) begin
      free_scale_rows[k] = booth_row(free_digits[2*k +: 3], recip, k, booth_negative(free_digits[2*k-2 +: 3]));
      occ_scale_rows[k]  = booth_row(occ_digits[2*k +: 3], recip, k, booth_negative(occ_digits[2*k-2 +: 3]));
    end
  end

  logic [32:0] free_scaled;
  logic [32:0] occ_scaled;

  tile_sum_tree #(
    .ROWS  (9),
    .WIDTH (33)
  ) u_free_scale (
    .rows (free_scale_rows),
    .sum  (free_scaled)
  );

  tile_sum_tree #(
    .ROWS  (9),
    .WIDTH (33)
  ) u_occ_scale (
    .rows (occ_scale_rows),
    .sum  (occ_scaled)
  );

  logic [7:0] free_sat;
  logic [7:0] occ_sat;

  assign free_sat = free_scaled[32] ? 8'd255 : free_scaled[31:24];
  assign occ_sat  = occ_scaled[32] ? 8'd255 : occ_scaled[31:24];

  // Limit the sum to 251
  logic [8:0] mass_sum;
  logic [7:0] free_limited;
  logic [7:0] occ_limited;

  assign mass_sum = {1'b0, free_sat} + {1'b0, occ_sat};

  always_comb begin
    free_limited = free_sat;
    occ_limited  = occ_sat;
    if (mass_sum > 9'd251) begin
      if (free_sat >= occ_sat) begin
        free_limited = 8'd251 - occ_sat;
      end else begin
        occ_limited = 8'd251 - free_sat;
      end
    end
  end

  // Total conflict keeps the cell
  always_ff @(posedge clk) begin
    out_valid <= valid_s1;
    out_free  <= conflict_s1 ? cell_free_s1 : free_limited;
    out_occ   <= conflict_s1 ? cell_occ_s1 : occ_limited;
  end

endmodule
