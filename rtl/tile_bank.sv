// ============================================================================
// tile_bank.sv : one map bank with its port registers
// ============================================================================
module tile_bank #(
  parameter int          LANES = 2,
  parameter logic [1:0]  BANK  = 2'd0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // Port A
  input  logic                   read_en,
  input  logic [8:0]             read_addr,
  output logic [31:0]            read_data,

  // Port B, update writes
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][11:0] lane_cell,
  input  logic [LANES-1:0][15:0] lane_data,

  // Port B, clear and sweep writes of zero
  input  logic                   clear_en,
  input  logic [8:0]             clear_addr,
  input  logic [1:0]             clear_half
);

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  logic       a_en_q;
  logic [8:0] a_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_en_q <= 1'b0;
    end else begin
      a_en_q <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    a_addr_q <= read_addr;
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  // At most one source targets the bank on any edge
  logic        b_en;
  logic [8:0]  b_addr;
  logic [31:0] b_wdata;
  logic [31:0] b_mask;
  logic        hit;

  logic        b_en_q;
  logic [8:0]  b_addr_q;
  logic [31:0] b_wdata_q;
  logic [31:0] b_mask_q;

  always_comb begin
    b_en    = clear_en;
    b_addr  = clear_addr & {9{clear_en}};
    b_wdata = '0;
    b_mask  = {{16{clear_half[1]}}, {16{clear_half[0]}}} & {32{clear_en}};
    for (int l = 0; l < LANES; l++) begin
      hit     = lane_valid[l] & ({lane_cell[l][6], lane_cell[l][0]} == BANK);
      b_en    = b_en | hit;
      b_addr  = b_addr | ({lane_cell[l][11:7], lane_cell[l][5:2]} & {9{hit}});
      b_wdata = b_wdata | ({lane_data[l], lane_data[l]} & {32{hit}});
      b_mask  = b_mask | ({{16{lane_cell[l][1]}}, {16{~lane_cell[l][1]}}} & {32{hit}});
    end
  end

  // Write register beside the macro, one edge after the lane result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_en_q <= 1'b0;
    end else begin
      b_en_q <= b_en;
    end
  end

  always_ff @(posedge clk) begin
    b_addr_q  <= b_addr;
    b_wdata_q <= b_wdata;
    b_mask_q  <= b_mask;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic [31:0] a_rdata;

  sram_2p_512x32 u_sram (
    .clk     (clk),
    .a_en    (a_en_q & ~scan_mode),
    .a_addr  (a_addr_q),
    .a_rdata (a_rdata),
    .b_en    (b_en_q & ~scan_mode),
    .b_addr  (b_addr_q),
    .b_wdata (b_wdata_q),
    .b_mask  (b_mask_q)
  );

  // Read output straight into the register, with no logic in the cycle
  always_ff @(posedge clk) begin
    read_data <= a_rdata;
  end

endmodule
