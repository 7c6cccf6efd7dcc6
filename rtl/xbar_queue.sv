// ============================================================================
// xbar_queue.sv : clock-gated update queue with occupancy count
// ============================================================================
module xbar_queue #(
  parameter int WIDTH = 58,
  parameter int DEPTH = 8
) (
  input  logic                     clk_map,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,

  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk_map),
      .enable      (push && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  assign head_valid = count != '0;
  assign head_data  = entry[read_ptr];

  // ----------------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

endmodule
