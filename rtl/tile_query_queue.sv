// ============================================================================
// tile_query_queue.sv : four-entry hold queue for held queries
// ============================================================================
module tile_query_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [11:0] push_cell,
  input  logic        pop,

  output logic        head_valid,
  output logic [11:0] head_cell
);

  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Entries, each behind its own clock gate
  logic [11:0] entry [4];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [11:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_cell;
    end

    assign entry[i] = value;
  end

  assign head_valid = count != 3'd0;
  assign head_cell  = entry[read_ptr];

endmodule
