// ============================================================================
// mass_combine_coarse.sv : 4-bit Dempster-Shafer combine, exact division
// ============================================================================
module mass_combine_coarse #(
  parameter int TAG_W = 11
) (
  input  logic             clk_map,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [3:0]       in_free_old,
  input  logic [3:0]       in_occ_old,
  input  logic [3:0]       in_free_new,
  input  logic [3:0]       in_occ_new,

  output logic             c1_valid,
  output logic [TAG_W-1:0] c1_tag,
  output logic             c2_valid,
  output logic [TAG_W-1:0] c2_tag,
  output logic [3:0]       out_free,
  output logic [3:0]       out_occ
);

  // ----------------------------------------------------------------------------
  // Stage 1: conflict, normalizer and numerators
  // ----------------------------------------------------------------------------
  // The new masses arrive with free + occ already limited to 15.
  logic [3:0] unknown_old;
  logic [7:0] conflict;
  logic [7:0] normalizer;
  logic [7:0] free_num;
  logic [7:0] occ_num;

  function automatic logic [7:0] product(input logic [3:0] a, input logic [3:0] b);
    return {4'b0000, a} * {4'b0000, b};
  endfunction

  always_comb begin
    unknown_old = 4'(5'd15 - {1'b0, in_free_old} - {1'b0, in_occ_old});
    conflict    = product(in_free_old, in_occ_new) + product(in_occ_old, in_free_new);
    normalizer  = 8'd225 - conflict;
    free_num    = product(in_free_old, 4'd15 - in_occ_new) + product(unknown_old, in_free_new);
    occ_num     = product(in_occ_old, 4'd15 - in_free_new) + product(unknown_old, in_occ_new);
  end

  logic [7:0] s1_normalizer;
  logic [7:0] s1_free_num;
  logic [7:0] s1_occ_num;
  logic [3:0] s1_free_old;
  logic [3:0] s1_occ_old;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_map) begin
    c1_tag        <= in_tag;
    s1_normalizer <= normalizer;
    s1_free_num   <= free_num;
    s1_occ_num    <= occ_num;
    s1_free_old   <= in_free_old;
    s1_occ_old    <= in_occ_old;
  end

  // ----------------------------------------------------------------------------
  // Stage 2: quotient bits 3 and 2
  // ----------------------------------------------------------------------------
  // floor(15 * num / N) is at most 15, so four restoring steps give it.
  function automatic logic [12:0] divide_step(input logic [11:0] rest, input logic [10:0] divisor);
    logic [12:0] diff;
    diff = {1'b0, rest} - {2'b00, divisor};
    return diff[12] ? {1'b0, rest} : {1'b1, diff[11:0]};
  endfunction

  logic [12:0] free_3;
  logic [12:0] free_2;
  logic [12:0] occ_3;
  logic [12:0] occ_2;

  always_comb begin
    free_3 = divide_step(({s1_free_num, 4'b0000}) - {4'b0000, s1_free_num}, {s1_normalizer, 3'b000});
    free_2 = divide_step(free_3[11:0], {1'b0, s1_normalizer, 2'b00});
    occ_3  = divide_step(({s1_occ_num, 4'b0000}) - {4'b0000, s1_occ_num}, {s1_normalizer, 3'b000});
    occ_2  = divide_step(occ_3[11:0], {1'b0, s1_normalizer, 2'b00});
  end

  logic [7:0] s2_normalizer;
  logic [9:0] s2_free_rest;
  logic [9:0] s2_occ_rest;
  logic [1:0] s2_free_high;
  logic [1:0] s2_occ_high;
  logic [3:0] s2_free_old;
  logic [3:0] s2_occ_old;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk_map) begin
    c2_tag        <= c1_tag;
    s2_normalizer <= s1_normalizer;
    s2_free_rest  <= free_2[9:0];
    s2_occ_rest   <= occ_2[9:0];
    s2_free_high  <= {free_3[12], free_2[12]};
    s2_occ_high   <= {occ_3[12], occ_2[12]};
    s2_free_old   <= s1_free_old;
    s2_occ_old    <= s1_occ_old;
  end

  // ----------------------------------------------------------------------------
  // Stage 3: quotient bits 1 and 0, limit 14
  // ----------------------------------------------------------------------------
  logic [12:0] free_1;
  logic [12:0] free_0;
  logic [12:0] occ_1;
  logic [12:0] occ_0;
  logic [3:0]  free_q;
  logic [3:0]  occ_q;
  logic [4:0]  total;

  always_comb begin
    free_1 = divide_step({2'b00, s2_free_rest}, {2'b00, s2_normalizer, 1'b0});
    free_0 = divide_step(free_1[11:0], {3'b000, s2_normalizer});
    occ_1  = divide_step({2'b00, s2_occ_rest}, {2'b00, s2_normalizer, 1'b0});
    occ_0  = divide_step(occ_1[11:0], {3'b000, s2_normalizer});
    free_q = {s2_free_high, free_1[12], free_0[12]};
    occ_q  = {s2_occ_high, occ_1[12], occ_0[12]};
    total  = {1'b0, free_q} + {1'b0, occ_q};

    // Total conflict writes the cell back unchanged
    if (s2_normalizer == 8'd0) begin
      out_free = s2_free_old;
      out_occ  = s2_occ_old;
    end else if (total > 5'd14) begin
      if (free_q >= occ_q) begin
        out_free = 4'd14 - occ_q;
        out_occ  = occ_q;
      end else begin
        out_free = free_q;
        out_occ  = 4'd14 - free_q;
      end
    end else begin
      out_free = free_q;
      out_occ  = occ_q;
    end
  end

endmodule
