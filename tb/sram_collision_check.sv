// ============================================================================
// sram_collision_check.sv : two-port bank read against a same-word write
// ============================================================================
module sram_collision_check (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_REN,
  input logic [8:0] A_ADDR,
  input logic       A_BIST_EN,
  input logic       B_CLK,
  input logic       B_MEN,
  input logic       B_WEN,
  input logic [8:0] B_ADDR,
  input logic       B_BIST_EN
);

  // Each port is sampled on its own clock pin, as the macro samples it, and
  // the samples are compared and cleared half a cycle later. Synthesis
  // flattens the bank wrapper, so the check sits on the macro, which every
  // view keeps.
  realtime    read_time  = -1.0;
  realtime    write_time = -2.0;
  logic [8:0] read_addr  = '0;
  logic [8:0] write_addr = '0;
  bit         armed      = 1'b0;

  always @(posedge A_CLK)
    if (A_MEN === 1'b1 && A_REN === 1'b1 && A_WEN !== 1'b1 && A_BIST_EN !== 1'b1) begin
      read_time = $realtime;
      read_addr = A_ADDR;
    end

  always @(posedge B_CLK)
    if (B_MEN === 1'b1 && B_WEN === 1'b1 && B_BIST_EN !== 1'b1) begin
      write_time = $realtime;
      write_addr = B_ADDR;
    end

  // The first edge samples the power-up state of the port registers, before
  // their synchronous reset has acted, so checking starts once port A has
  // been seen idle.
  always @(negedge A_CLK) begin
    if (armed && read_time == write_time && read_addr == write_addr)
      $error("BENCH FAIL collision at %m: port A read and port B write of word %03h on the edge at %0.3f ns",
             read_addr, read_time);
    if (A_MEN !== 1'b1)
      armed = 1'b1;
    read_time  = -1.0;
    write_time = -2.0;
  end

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_collision_check u_collision_check (
  .A_CLK     (A_CLK),
  .A_MEN     (A_MEN),
  .A_WEN     (A_WEN),
  .A_REN     (A_REN),
  .A_ADDR    (A_ADDR),
  .A_BIST_EN (A_BIST_EN),
  .B_CLK     (B_CLK),
  .B_MEN     (B_MEN),
  .B_WEN     (B_WEN),
  .B_ADDR    (B_ADDR),
  .B_BIST_EN (B_BIST_EN)
);
