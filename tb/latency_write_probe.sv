// ============================================================================
// latency_write_probe.sv : port B writes sampled at a bank macro
// ============================================================================
module latency_write_probe (
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic [8:0]  addr,
  input logic [31:0] data,
  input logic [31:0] mask
);

  latency_probe_pkg::write_t entry;

  always @(posedge clk) begin
    if (men === 1'b1 && wen === 1'b1) begin
      entry.edge_index = latency_probe_pkg::edge_count;
      entry.macro      = $sformatf("%m");
      entry.addr       = addr;
      entry.data       = data;
      entry.mask       = mask;
      latency_probe_pkg::writes.push_back(entry);
    end
  end

endmodule
