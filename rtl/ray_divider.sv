// ============================================================================
// ray_divider.sv : slope magnitude by radix-4 restoring division
// ============================================================================
module ray_divider #(
  parameter int WIDTH = 12
) (
  input  logic             clk_map,
  input  logic             rst_n,

  input  logic             start,
  input  logic [WIDTH-1:0] numerator,
  input  logic [WIDTH-1:0] denominator,

  output logic             busy,
  output logic [16:0]      quotient
);

  // The quotient is floor(numerator * 65536 / denominator) with numerator not
  // above denominator. Equal operands give 65536 and a zero denominator gives
  // 0. Otherwise the remainder stays below the denominator, and each cycle
  // compares four times the remainder with one, two and three denominators in
  // parallel to produce two quotient bits.
  logic [WIDTH-1:0] remainder;
  logic [WIDTH+1:0] triple;
  logic [2:0]       steps_left;

  logic [WIDTH+1:0] shifted;
  logic [WIDTH+2:0] minus_1;
  logic [WIDTH+2:0] minus_2;
  logic [WIDTH+2:0] minus_3;
  logic [1:0]       digit;
  logic [WIDTH-1:0] remainder_next;

  always_comb begin
    shifted = {remainder, 2'b00};
    minus_1 = {1'b0, shifted} - {3'b000, denominator};
    minus_2 = {1'b0, shifted} - {2'b00, denominator, 1'b0};
    minus_3 = {1'b0, shifted} - {1'b0, triple};
    if (!minus_3[WIDTH+2]) begin
      digit          = 2'd3;
      remainder_next = minus_3[WIDTH-1:0];
    end else if (!minus_2[WIDTH+2]) begin
      digit          = 2'd2;
      remainder_next = minus_2[WIDTH-1:0];
    end else if (!minus_1[WIDTH+2]) begin
      digit          = 2'd1;
      remainder_next = minus_1[WIDTH-1:0];
    end else begin
      digit          = 2'd0;
      remainder_next = shifted[WIDTH-1:0];
    end
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      steps_left <= '0;
      remainder  <= '0;
      triple     <= '0;
      quotient   <= '0;
    end else if (start) begin
      triple <= {2'b00, denominator} + {1'b0, denominator, 1'b0};
      if (denominator == '0 || numerator == denominator) begin
        busy     <= 1'b0;
        quotient <= (denominator == '0) ? 17'd0 : 17'h10000;
      end else begin
        busy       <= 1'b1;
        steps_left <= 3'd7;
        remainder  <= numerator;
        quotient   <= '0;
      end
    end else if (busy) begin
      remainder  <= remainder_next;
      quotient   <= {quotient[14:0], digit};
      steps_left <= steps_left - 3'd1;
      if (steps_left == 3'd0) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
