// ============================================================================
// stream_ingest.sv : stream pin registers, ray queue and scan counter
// ============================================================================
module stream_ingest #(
  parameter int DEPTH = 4
) (
  input  logic        clk_map,
  input  logic        rst_n,
  input  logic        scan_en,

  // Stream pins
  input  logic        tvalid,
  output logic        tready,
  input  logic [48:0] tdata,
  input  logic        tlast,

  input  logic        map_ready,
  input  logic        enable,

  // Ego-motion order
  input  logic [1:0]  wait_init,
  input  logic        apply,

  // Ray queue head
  output logic        ray_valid,
  output logic [48:0] ray_data,
  input  logic        ray_take,

  output logic        old_pending,
  output logic        empty,
  output logic [31:0] scan_count
);

  localparam int PTR_W = $clog2(DEPTH);

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------
  // Together with the two spare queue entries that tready keeps free, the pin
  // register forms the skid buffer of the port.
  logic        pin_valid;
  logic        pin_last;
  logic [1:0]  pin_wait;
  logic [48:0] pin_beat;
  logic        pin_clk;

  clock_gate u_pin_gate (
    .clk         (clk_map),
    .enable      (tvalid && tready),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_beat <= tdata;
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_last  <= 1'b0;
      pin_wait  <= '0;
    end else begin
      pin_valid <= tvalid && tready;
      pin_last  <= tvalid && tready && tlast;
      pin_wait  <= wait_init;
    end
  end

  // ----------------------------------------------------------------------------
  // Ray queue
  // ----------------------------------------------------------------------------
  // Each entry counts the ego-motion words that were accepted before its ray
  // and are not yet applied. Only a ray whose count is zero may be walked.
  logic [PTR_W-1:0]       write_ptr;
  logic [PTR_W-1:0]       read_ptr;
  logic [PTR_W:0]         count;
  logic [DEPTH-1:0][48:0] entry;
  logic [DEPTH-1:0][1:0]  entry_wait;
  logic [1:0]             push_wait;

  assign push_wait = (apply && pin_wait != 2'd0) ? pin_wait - 2'd1 : pin_wait;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [48:0] stored;

    clock_gate u_gate (
      .clk         (clk_map),
      .enable      (pin_valid && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pin_beat;
    end

    assign entry[i] = stored;

    always_ff @(posedge clk_map or negedge rst_n) begin
      if (!rst_n) begin
        entry_wait[i] <= '0;
      end else if (pin_valid && write_ptr == PTR_W'(i)) begin
        entry_wait[i] <= push_wait;
      end else if (apply && entry_wait[i] != 2'd0) begin
        entry_wait[i] <= entry_wait[i] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (pin_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (ray_take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W+1)'(pin_valid) - (PTR_W+1)'(ray_take);
    end
  end

  assign ray_valid   = count != '0 && entry_wait[read_ptr] == 2'd0;
  assign ray_data    = entry[read_ptr];
  assign old_pending = (pin_valid && pin_wait == 2'd0) || ray_valid;
  assign empty       = !pin_valid && count == '0;

  // ----------------------------------------------------------------------------
  // Ready and scan counter
  // ----------------------------------------------------------------------------
  // Room is needed for the queue, the pin register and a beat that may be
  // accepted on this edge and the next, so pops are not counted.
  logic [PTR_W+2:0] committed;

  assign committed = (PTR_W+3)'(count) + (PTR_W+3)'(pin_valid) + (PTR_W+3)'(tready);

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      tready     <= 1'b0;
      scan_count <= '0;
    end else begin
      tready <= map_ready && enable && committed < (PTR_W+3)'(DEPTH);
      if (pin_last) begin
        scan_count <= scan_count + 32'd1;
      end
    end
  end

endmodule
