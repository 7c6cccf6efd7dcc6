// ============================================================================
// sram_2p_512x32.sv : two-port 512x32 map bank wrapper
// ============================================================================
module sram_2p_512x32 (
  input  logic        clk,
  // port A, reads
  input  logic        a_en,
  input  logic [8:0]  a_addr,
  output logic [31:0] a_rdata,
  // port B, masked writes
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_mask
);

  // BIST inputs tied off, delay select tied high as the datasheet asks
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (1'b0),
    .A_REN       (a_en),
    .A_ADDR      (a_addr),
    .A_DIN       (32'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        (32'h0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'h0),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_en),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (b_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'h0),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

endmodule
