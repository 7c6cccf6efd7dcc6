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

  // Each entry holds the reciprocal as six radix-8 Booth digits, so that the
  // product needs six rows. A digit is coded one-hot by magnitude (1, 2, 3,
  // 4) with a sign bit, in the order {negative, four, three, two, one}.
  localparam int DIGITS = 6;
  localparam int CODE_W = 5 * DIGITS;

  function automatic logic [256*CODE_W-1:0] build_digit_table();
    logic [256*CODE_W-1:0] table_bits;
    longint                numerator;
    longint                divisor;
    longint                recip;
    logic [19:0]           window;
    int                    digit;
    int                    magnitude;
    table_bits = '0;
    numerator  = 64'd255 << 24;
    for (int i = 0; i < 256; i++) begin
      divisor = 64'd32768 + 64'd128 * i;
      recip   = (numerator + divisor - 1) / divisor;
      window  = 20'(recip) << 1;
      for (int k = 0; k < DIGITS; k++) begin
        digit     = 2 * int'(window[3*k+2]) + int'(window[3*k+1]) + int'(window[3*k]) - 4 * int'(window[3*k+3]);
        magnitude = (digit < 0) ? -digit : digit;
        table_bits[i*CODE_W+5*k +: 5] = {digit < 0, magnitude == 4, magnitude == 3, magnitude == 2, magnitude == 1};
      end
    end
    return table_bits;
  endfunction

  localparam logic [256*CODE_W-1:0] DIGIT_TABLE = build_digit_table();

  // --------------------------------------------------------------------------
  // Stage 1: products, normalizer, leading-one shift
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

  logic [1:0][15:0] free_pair_s0;
  logic [1:0][15:0] occ_pair_s0;

  tile_sum_tree #(
    .ROWS  (16),
    .WIDTH (16)
  ) u_free_sum (
    .rows     (free_rows),
    .sum_rows (free_pair_s0),
    .sum      ()
  );

  tile_sum_tree #(
    .ROWS  (16),
    .WIDTH (16)
  ) u_occ_sum (
    .rows     (occ_rows),
    .sum_rows (occ_pair_s0),
    .sum      ()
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

  logic [1:0][15:0] plain_pair;
  logic [1:0][15:0] clamped_pair;

  tile_sum_tree #(
    .ROWS  (17),
    .WIDTH (16)
  ) u_plain_normalizer (
    .rows     (plain_rows),
    .sum_rows (plain_pair),
    .sum      ()
  );

  tile_sum_tree #(
    .ROWS  (17),
    .WIDTH (16)
  ) u_clamped_normalizer (
    .rows     (clamped_rows),
    .sum_rows (clamped_pair),
    .sum      ()
  );

  // Normalizer carries, Kogge-Stone
  logic [15:0] normal_a;
  logic [15:0] normal_b;
  logic [15:0] propagate;
  logic [15:0] either;
  logic [15:0] group_generate;
  logic [15:0] group_propagate;
  logic [15:0] carry;
  logic [15:0] normalizer;
  int          distance;

  assign normal_a  = clamp ? clamped_pair[0] : plain_pair[0];
  assign normal_b  = clamp ? clamped_pair[1] : plain_pair[1];
  assign propagate = normal_a ^ normal_b;
  assign either    = normal_a | normal_b;

  always_comb begin
    group_generate  = normal_a & normal_b;
    group_propagate = propagate;
    for (int level = 0; level < 4; level++) begin
      distance = 1 << level;
      for (int i = 15; i >= distance; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
      end
    end
  end

  assign carry      = {group_generate[14:0], 1'b0};
  assign normalizer = propagate ^ carry;

  // The leading one is found from the two rows beside the carry adder. The
  // bits of N from b up are zero when the rows above b add up to zero with
  // the carry into b, and both cases of that carry are checked without any
  // carry chain: a field adds up to zero if every bit's half sum matches the
  // OR of the bit below and the lowest half sum is zero, and it adds up to
  // all ones only if every half sum is one.
  logic [16:0] upper_zero;
  logic [15:0] leading;
  logic        upper_ones;
  logic        upper_steps;

  always_comb begin
    upper_zero[16] = 1'b1;
    upper_ones     = 1'b1;
    upper_steps    = 1'b1;
    for (int b = 15; b >= 0; b--) begin
      upper_ones    = upper_ones & propagate[b];
      upper_zero[b] = carry[b] ? upper_ones : (upper_steps & ~propagate[b]);
      if (b > 0) begin
        upper_steps = upper_steps & (propagate[b] ~^ either[b-1]);
      end
    end
    leading = upper_zero[16:1] & ~upper_zero[15:0];
  end

  // Shift by the leading one as a one-hot select. Fn and On are shifted as
  // their two carry-save rows, and their carry adder runs in stage 2 beside
  // the table read. No product row is negative, so the two rows add up to
  // the mass exactly, and after the shift to the shifted mass with no bit
  // lost at the top.
  logic [1:0][15:0] free_shifted;
  logic [1:0][15:0] occ_shifted;

  always_comb begin
    free_shifted = '0;
    occ_shifted  = '0;
    for (int b = 0; b < 16; b++) begin
      for (int r = 0; r < 2; r++) begin
        free_shifted[r] = free_shifted[r] | ((free_pair_s0[r] << (15 - b)) & {16{leading[b]}});
        occ_shifted[r]  = occ_shifted[r] | ((occ_pair_s0[r] << (15 - b)) & {16{leading[b]}});
      end
    end
  end

  // Table index as two one-hot halves for the look-up in stage 2. Every
  // 4-bit window of N is decoded beside the leading-one search, and the
  // leading one picks the decoded windows, so that no decoder follows the
  // shift.
  logic [23:0]       padded_normalizer;
  logic [19:0][15:0] window_onehot;
  logic [15:0]       index_high;
  logic [15:0]       index_low;

  assign padded_normalizer = {normalizer, 8'h00};

  always_comb begin
    for (int k = 0; k < 20; k++) begin
      for (int i = 0; i < 16; i++) begin
        window_onehot[k][i] = padded_normalizer[k +: 4] == 4'(i);
      end
    end
    index_high = '0;
    index_low  = '0;
    for (int b = 0; b < 16; b++) begin
      index_high = index_high | (window_onehot[b+4] & {16{leading[b]}});
      index_low  = index_low | (window_onehot[b] & {16{leading[b]}});
    end
  end

  logic             valid_s1;
  logic             conflict_s1;
  logic [7:0]       cell_free_s1;
  logic [7:0]       cell_occ_s1;
  logic [15:0]      high_s1;
  logic [15:0]      low_s1;
  logic [1:0][15:0] free_s1;
  logic [1:0][15:0] occ_s1;

  always_ff @(posedge clk) begin
    valid_s1     <= in_valid;
    conflict_s1  <= upper_zero[0];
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

  logic [CODE_W-1:0] recip_code;
  logic [CODE_W-1:0] code_group;

  always_comb begin
    recip_code = '0;
    for (int h = 0; h < 16; h++) begin
      code_group = '0;
      for (int l = 0; l < 16; l++) begin
        code_group = code_group | (DIGIT_TABLE[(16*h+l)*CODE_W +: CODE_W] & {CODE_W{low_s1[l]}});
      end
      recip_code = recip_code | (code_group & {CODE_W{high_s1[h]}});
    end
  end

  // Each mass and three times it, formed while the table is read
  logic [15:0]      free_mass;
  logic [15:0]      occ_mass;
  logic [3:0][17:0] free_triple_rows;
  logic [3:0][17:0] occ_triple_rows;
  logic [17:0]      free_triple;
  logic [17:0]      occ_triple;

  tile_sum_tree #(
    .ROWS  (2),
    .WIDTH (16)
  ) u_free_mass (
    .rows     (free_s1),
    .sum_rows (),
    .sum      (free_mass)
  );

  tile_sum_tree #(
    .ROWS  (2),
    .WIDTH (16)
  ) u_occ_mass (
    .rows     (occ_s1),
    .sum_rows (),
    .sum      (occ_mass)
  );

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      free_triple_rows[2*r]   = 18'(free_s1[r]);
      free_triple_rows[2*r+1] = 18'({free_s1[r], 1'b0});
      occ_triple_rows[2*r]    = 18'(occ_s1[r]);
      occ_triple_rows[2*r+1]  = 18'({occ_s1[r], 1'b0});
    end
  end

  tile_sum_tree #(
    .ROWS  (4),
    .WIDTH (18)
  ) u_free_triple (
    .rows     (free_triple_rows),
    .sum_rows (),
    .sum      (free_triple)
  );

  tile_sum_tree #(
    .ROWS  (4),
    .WIDTH (18)
  ) u_occ_triple (
    .rows     (occ_triple_rows),
    .sum_rows (),
    .sum      (occ_triple)
  );

  // Radix-8 rows of the shifted masses times the reciprocal. Each negative
  // row is inverted with an inverted sign bit in place of a sign extension,
  // and its increment sits in the free low bits of the next row. The top
  // digit is never negative. Row 0's bits from 18 up hold the constants of
  // the sign bits, 2^21, 2^24, 2^27 and 2^30 subtracted, with row 0's own
  // sign folded in.
  localparam logic [14:0] TOP_POSITIVE = 15'(32768 - (8 + 64 + 512 + 4096));
  localparam logic [14:0] TOP_NEGATIVE = TOP_POSITIVE - 15'd1;

  function automatic logic [17:0] scale_multiple(
    input logic [4:0]  code,
    input logic [15:0] mass,
    input logic [17:0] triple
  );
    return (18'(mass) & {18{code[0]}})
         | (18'({mass, 1'b0}) & {18{code[1]}})
         | (triple & {18{code[2]}})
         | (18'({mass, 2'b00}) & {18{code[3]}});
  endfunction

  function automatic logic [DIGITS-1:0][32:0] scale_rows(
    input logic [CODE_W-1:0] codes,
    input logic [15:0]       mass,
    input logic [17:0]       triple
  );
    logic [DIGITS-1:0][32:0] rows;
    logic [4:0]              code;
    logic [17:0]             span;
    logic                    negative;
    logic                    positive;
    logic                    negative_below;
    negative_below = 1'b0;
    for (int k = 0; k < DIGITS; k++) begin
      code     = codes[5*k +: 5];
      negative = code[4];
      positive = ~code[4];
      span     = scale_multiple(code, mass, triple) ^ {18{negative}};
      rows[k]  = 33'(span) << (3 * k);
      if (k == 0) begin
        rows[k] = rows[k] | (33'(negative ? TOP_NEGATIVE : TOP_POSITIVE) << 18);
      end else begin
        rows[k] = rows[k] | (33'(negative_below) << (3 * k - 3));
        if (3 * k + 18 < 33) begin
          rows[k] = rows[k] | (33'(positive) << (3 * k + 18));
        end
      end
      negative_below = negative;
    end
    return rows;
  endfunction

  logic [DIGITS-1:0][32:0] free_scale_rows;
  logic [DIGITS-1:0][32:0] occ_scale_rows;

  assign free_scale_rows = scale_rows(recip_code, free_mass, free_triple);
  assign occ_scale_rows  = scale_rows(recip_code, occ_mass, occ_triple);

  logic [1:0][32:0] free_pair;
  logic [1:0][32:0] occ_pair;

  tile_sum_tree #(
    .ROWS  (DIGITS),
    .WIDTH (33)
  ) u_free_scale (
    .rows     (free_scale_rows),
    .sum_rows (free_pair),
    .sum      ()
  );

  tile_sum_tree #(
    .ROWS  (DIGITS),
    .WIDTH (33)
  ) u_occ_scale (
    .rows     (occ_scale_rows),
    .sum_rows (occ_pair),
    .sum      ()
  );

  // Carry out of an 8-bit sum, Kogge-Stone
  function automatic logic carry_out8(
    input logic [7:0] a,
    input logic [7:0] b,
    input logic       carry_in
  );
    logic [7:0] group_generate;
    logic [7:0] group_propagate;
    int         distance;
    group_generate    = a & b;
    group_propagate   = a ^ b;
    group_generate[0] = group_generate[0] | (group_propagate[0] & carry_in);
    for (int level = 0; level < 3; level++) begin
      distance = 1 << level;
      for (int i = 7; i >= distance; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
      end
    end
    return group_generate[7];
  endfunction

  // Saturate at 255 and limit the sum to 251. The over-limit test and the
  // compare are taken from the unsaturated masses, each as one carry, so
  // that they run beside the saturation and the subtractions.
  function automatic logic [15:0] limit_masses(
    input logic [8:0] free_high,
    input logic [8:0] occ_high
  );
    logic [7:0] free_sat;
    logic [7:0] occ_sat;
    logic [7:0] half_sum;
    logic [7:0] half_carry;
    logic       over;
    logic       free_larger;
    logic [7:0] free_limited;
    logic [7:0] occ_limited;

    free_sat = free_high[8] ? 8'd255 : free_high[7:0];
    occ_sat  = occ_high[8] ? 8'd255 : occ_high[7:0];

    // f + o + 4 reaches 256, with the 4 folded into a carry-save row
    half_sum   = free_high[7:0] ^ occ_high[7:0] ^ 8'd4;
    half_carry = (free_high[7:0] & occ_high[7:0]) | ((free_high[7:0] | occ_high[7:0]) & 8'd4);
    over       = free_high[8] | occ_high[8] | half_carry[7] | carry_out8(half_sum, {half_carry[6:0], 1'b0}, 1'b0);

    // f >= o
    free_larger = free_high[8]
                | (~occ_high[8] & carry_out8(free_high[7:0], ~occ_high[7:0], 1'b1))
                | (&free_high[7:0]);

    free_limited = (over & free_larger) ? 8'd251 - occ_sat : free_sat;
    occ_limited  = (over & ~free_larger) ? 8'd251 - free_sat : occ_sat;
    return {occ_limited, free_limited};
  endfunction

  // Sum of the top nine bits, Kogge-Stone
  function automatic logic [8:0] high_sum(
    input logic [8:0] a,
    input logic [8:0] b,
    input logic       carry_in
  );
    logic [8:0] propagate_bits;
    logic [8:0] group_generate;
    logic [8:0] group_propagate;
    int         distance;
    propagate_bits    = a ^ b;
    group_generate    = a & b;
    group_propagate   = propagate_bits;
    group_generate[0] = group_generate[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; level < 3; level++) begin
      distance = 1 << level;
      for (int i = 8; i >= distance; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
      end
    end
    return propagate_bits ^ {group_generate[7:0], carry_in};
  endfunction

  // Carry out of the low 24 bits, Kogge-Stone
  function automatic logic low_carry(
    input logic [23:0] a,
    input logic [23:0] b
  );
    logic [23:0] group_generate;
    logic [23:0] group_propagate;
    int          distance;
    group_generate  = a & b;
    group_propagate = a ^ b;
    for (int level = 0; level < 5; level++) begin
      distance = 1 << level;
      for (int i = 23; i >= distance; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
      end
    end
    return group_generate[23];
  endfunction

  // The top nine bits of each product are added for both carries out of the
  // low 24 bits, and the limit is applied to all four pairs while those
  // carries are still resolving. The carries then pick one result.
  logic            free_carry;
  logic            occ_carry;
  logic [1:0][8:0] free_high;
  logic [1:0][8:0] occ_high;

  assign free_carry   = low_carry(free_pair[0][23:0], free_pair[1][23:0]);
  assign occ_carry    = low_carry(occ_pair[0][23:0], occ_pair[1][23:0]);
  assign free_high[0] = high_sum(free_pair[0][32:24], free_pair[1][32:24], 1'b0);
  assign free_high[1] = high_sum(free_pair[0][32:24], free_pair[1][32:24], 1'b1);
  assign occ_high[0]  = high_sum(occ_pair[0][32:24], occ_pair[1][32:24], 1'b0);
  assign occ_high[1]  = high_sum(occ_pair[0][32:24], occ_pair[1][32:24], 1'b1);

  // Total conflict keeps the cell. The carries pick through an AND-OR
  // rather than a mux, because synthesis would otherwise share the four
  // limits behind one mux and put them back behind the carries.
  logic [1:0][1:0][15:0] candidate;
  logic [1:0][1:0]       pick;
  logic [15:0]           result;

  always_comb begin
    result = '0;
    for (int f = 0; f < 2; f++) begin
      for (int o = 0; o < 2; o++) begin
        candidate[f][o] = conflict_s1 ? {cell_occ_s1, cell_free_s1} : limit_masses(free_high[f], occ_high[o]);
        pick[f][o]      = (free_carry == 1'(f)) & (occ_carry == 1'(o));
        result          = result | (candidate[f][o] & {16{pick[f][o]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= valid_s1;
    out_free  <= result[7:0];
    out_occ   <= result[15:8];
  end

endmodule
