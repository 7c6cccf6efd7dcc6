// ============================================================================
// one_instance.v : netlist holding one withdrawn SRAM instance
// ============================================================================
module bank_pair (clk, addr, rdata);
  input clk;
  input [9:0] addr;
  output [31:0] rdata;

  RM_IHPSG13_2P_512x32_c2_bm_bist \u_low.u_macro  (
    .A_CLK(clk),
    .A_ADDR(addr[8:0]),
    .A_DOUT(rdata)
  );
  RM_IHPSG13_2P_1024x32_c2_bm_bist \u_high.u_macro  (
    .A_CLK(clk),
    .A_ADDR(addr),
    .A_DOUT()
  );
endmodule
