// ============================================================================
// latency_block_tb.sv : query latency at the block pins
// ============================================================================
`timescale 1ns/1ps

module latency_block_tb;

  localparam real MAP_PERIOD_NS = 8.47;
  localparam real BUS_PERIOD_NS = 10.0;

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------
  logic        clk_map         = 1'b0;
  logic        hclk            = 1'b0;
  logic        map_rst_n       = 1'b0;
  logic        hresetn         = 1'b0;
  logic        query_req_valid = 1'b0;
  logic [15:0] query_req_addr  = '0;
  logic        query_req_ready;
  logic        query_rsp_valid;
  logic [31:0] query_rsp_data;
  logic [11:0] scan_out;
  logic        radar_tready;
  logic        lidar_tready;
  logic        ego_ready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  grid_fuser dut (
    .clk_map         (clk_map),
    .hclk            (hclk),
    .map_rst_n       (map_rst_n),
    .hresetn         (hresetn),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (12'h000),
    .scan_out        (scan_out),
    .radar_tvalid    (1'b0),
    .radar_tready    (radar_tready),
    .radar_tdata     (64'h0),
    .radar_tlast     (1'b0),
    .lidar_tvalid    (1'b0),
    .lidar_tready    (lidar_tready),
    .lidar_tdata     (64'h0),
    .lidar_tlast     (1'b0),
    .ego_valid       (1'b0),
    .ego_ready       (ego_ready),
    .ego_data        (32'h0),
    .query_req_valid (query_req_valid),
    .query_req_ready (query_req_ready),
    .query_req_addr  (query_req_addr),
    .query_rsp_valid (query_rsp_valid),
    .query_rsp_ready (1'b1),
    .query_rsp_data  (query_rsp_data),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'h000),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'h0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp)
  );

  always #(MAP_PERIOD_NS / 2.0) clk_map = ~clk_map;
  always #(BUS_PERIOD_NS / 2.0) hclk = ~hclk;

  // --------------------------------------------------------------------------
  // Pin events by clk_map edge
  // --------------------------------------------------------------------------
  longint      edge_count = 0;
  longint      accept_edges[$];
  longint      response_edges[$];
  logic [31:0] responses[$];

  always @(posedge clk_map) begin
    if (query_req_valid && query_req_ready) begin
      accept_edges.push_back(edge_count);
    end
    if (query_rsp_valid) begin
      response_edges.push_back(edge_count);
      responses.push_back(query_rsp_data);
    end
    edge_count <= edge_count + 1;
  end

  // --------------------------------------------------------------------------
  // Queries one at a time
  // --------------------------------------------------------------------------
  int errors = 0;

  // The swept map reads as zero at both levels
  task automatic query(input string level, input logic [15:0] addr);
    longint cycles;
    accept_edges.delete();
    response_edges.delete();
    responses.delete();
    @(negedge clk_map);
    query_req_valid = 1'b1;
    query_req_addr  = addr;
    do begin
      @(negedge clk_map);
    end while (accept_edges.size() == 0);
    query_req_valid = 1'b0;
    repeat (20) @(negedge clk_map);
    if (response_edges.size() != 1) begin
      $display("latency: block level=%s addr=0x%04h cycles=none value=none responses=%0d", level, addr,
               response_edges.size());
      errors++;
      return;
    end
    cycles = response_edges[0] - 1 - accept_edges[0];
    $display("latency: block level=%s addr=0x%04h cycles=%0d value=%s", level, addr, cycles,
             (responses[0] === 32'h0) ? "ok" : $sformatf("0x%08h/0x00000000", responses[0]));
  endtask

  initial begin
    void'($urandom(11));
    repeat (12) @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(negedge clk_map);
    map_rst_n = 1'b1;
    wait (query_req_ready === 1'b1);
    repeat (20) @(negedge clk_map);
    for (int i = 0; i < 8; i++) begin
      query("fine", {1'b0, 2'b00, 7'($urandom), 6'($urandom)});
      query("coarse", {1'b1, 5'b00000, 6'($urandom), 4'($urandom)});
    end
    $display("latency: done errors=%0d", errors);
    $finish;
  end

  initial begin
    #(MAP_PERIOD_NS * 100000.0);
    $display("latency: watchdog expired");
    $fatal(1, "watchdog");
  end

endmodule
