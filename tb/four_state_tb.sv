// ============================================================================
// four_state_tb.sv : unknown values on block outputs after reset
// ============================================================================
`timescale 1ns/10ps

module four_state_tb;

  localparam real MAP_PERIOD  = 8.47;
  localparam real BUS_PERIOD  = 10.0;
  localparam real BUS_PHASE   = 3.1;
  localparam int  RESET_EDGES = 8;
  localparam int  IDLE_CYCLES = 640;

  // Outputs under check
  localparam int RADAR_TREADY    = 0;
  localparam int LIDAR_TREADY    = 1;
  localparam int EGO_READY       = 2;
  localparam int QUERY_REQ_READY = 3;
  localparam int QUERY_RSP_VALID = 4;
  localparam int QUERY_RSP_DATA  = 5;
  localparam int SCAN_OUT        = 6;
  localparam int AHB_HREADYOUT   = 7;
  localparam int AHB_HRESP       = 8;
  localparam int AHB_HRDATA      = 9;
  localparam int OUTPUTS         = 10;

  logic clk_map;
  logic hclk;
  logic map_rst_n;
  logic hresetn;

  logic        radar_tvalid;
  logic        radar_tready;
  logic [63:0] radar_tdata;
  logic        radar_tlast;
  logic        lidar_tvalid;
  logic        lidar_tready;
  logic [63:0] lidar_tdata;
  logic        lidar_tlast;
  logic        ego_valid;
  logic        ego_ready;
  logic [31:0] ego_data;
  logic        query_req_valid;
  logic        query_req_ready;
  logic [15:0] query_req_addr;
  logic        query_rsp_valid;
  logic        query_rsp_ready;
  logic [31:0] query_rsp_data;
  logic [11:0] scan_out;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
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
    .scan_in         (12'd0),
    .scan_out        (scan_out),
    .radar_tvalid    (radar_tvalid),
    .radar_tready    (radar_tready),
    .radar_tdata     (radar_tdata),
    .radar_tlast     (radar_tlast),
    .lidar_tvalid    (lidar_tvalid),
    .lidar_tready    (lidar_tready),
    .lidar_tdata     (lidar_tdata),
    .lidar_tlast     (lidar_tlast),
    .ego_valid       (ego_valid),
    .ego_ready       (ego_ready),
    .ego_data        (ego_data),
    .query_req_valid (query_req_valid),
    .query_req_ready (query_req_ready),
    .query_req_addr  (query_req_addr),
    .query_rsp_valid (query_rsp_valid),
    .query_rsp_ready (query_rsp_ready),
    .query_rsp_data  (query_rsp_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    clk_map = 1'b0;
    forever #(MAP_PERIOD / 2.0) clk_map = ~clk_map;
  end

  initial begin
    hclk = 1'b0;
    #(BUS_PHASE);
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------
  string names [0:OUTPUTS-1];
  int    unknown_edges [0:OUTPUTS-1];
  real   first_unknown [0:OUTPUTS-1];
  int    checked_edges [0:OUTPUTS-1];
  bit    map_checking;
  bit    bus_checking;
  bit    read_phase;

  initial begin
    names[RADAR_TREADY]    = "radar_tready";
    names[LIDAR_TREADY]    = "lidar_tready";
    names[EGO_READY]       = "ego_ready";
    names[QUERY_REQ_READY] = "query_req_ready";
    names[QUERY_RSP_VALID] = "query_rsp_valid";
    names[QUERY_RSP_DATA]  = "query_rsp_data";
    names[SCAN_OUT]        = "scan_out";
    names[AHB_HREADYOUT]   = "ahb_hreadyout";
    names[AHB_HRESP]       = "ahb_hresp";
    names[AHB_HRDATA]      = "ahb_hrdata";
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_edges[index] = 0;
      checked_edges[index] = 0;
    end
    map_checking = 1'b0;
    bus_checking = 1'b0;
    read_phase   = 1'b0;
  end

  task automatic check(int index, bit unknown);
    checked_edges[index]++;
    if (unknown) begin
      if (unknown_edges[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_edges[index]++;
    end
  endtask

  // Values are read in the active region of the edge, so each check sees
  // what the output held during the cycle that the edge ends.
  always @(posedge clk_map) begin
    if (map_checking) begin
      check(RADAR_TREADY, $isunknown(radar_tready));
      check(LIDAR_TREADY, $isunknown(lidar_tready));
      check(EGO_READY, $isunknown(ego_ready));
      check(QUERY_REQ_READY, $isunknown(query_req_ready));
      check(QUERY_RSP_VALID, $isunknown(query_rsp_valid));
      check(SCAN_OUT, $isunknown(scan_out));
      if (query_rsp_valid === 1'b1) begin
        check(QUERY_RSP_DATA, $isunknown(query_rsp_data));
      end
    end
  end

  always @(posedge hclk) begin
    if (bus_checking) begin
      check(AHB_HREADYOUT, $isunknown(ahb_hreadyout));
      check(AHB_HRESP, $isunknown(ahb_hresp));
      if (read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        check(AHB_HRDATA, $isunknown(ahb_hrdata));
      end
    end

    // Data phase of a read, from its accepted address phase to hreadyout
    if (read_phase && ahb_hreadyout !== 1'b0) begin
      read_phase <= 1'b0;
    end
    if (ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_hreadyout === 1'b1) begin
      read_phase <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------
  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  task automatic ahb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error);
    @(posedge hclk);
    #(1.0);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    #(1.0);
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = wdata;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b0) break;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic map_query(input logic [15:0] address);
    @(posedge clk_map);
    #(1.0);
    query_req_valid = 1'b1;
    query_req_addr  = address;
    forever begin
      @(posedge clk_map);
      if (query_req_ready === 1'b1) break;
    end
    #(1.0);
    query_req_valid = 1'b0;
    repeat (12) @(posedge clk_map);
  endtask

  task automatic ego_word(input logic [31:0] word);
    @(posedge clk_map);
    #(1.0);
    ego_valid = 1'b1;
    ego_data  = word;
    forever begin
      @(posedge clk_map);
      if (ego_ready === 1'b1) break;
    end
    #(1.0);
    ego_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [31:0] rdata;
  logic [31:0] id_value;
  bit          error;
  int          map_edges;
  int          bus_edges;

  initial begin
    map_rst_n       = 1'b1;
    hresetn         = 1'b1;
    radar_tvalid    = 1'b0;
    radar_tdata     = '0;
    radar_tlast     = 1'b0;
    lidar_tvalid    = 1'b0;
    lidar_tdata     = '0;
    lidar_tlast     = 1'b0;
    ego_valid       = 1'b0;
    ego_data        = '0;
    query_req_valid = 1'b0;
    query_req_addr  = '0;
    query_rsp_ready = 1'b0;
    ahb_hsel        = 1'b0;
    ahb_haddr       = '0;
    ahb_htrans      = IDLE;
    ahb_hwrite      = 1'b0;
    ahb_hsize       = 3'd2;
    ahb_hwdata      = '0;

    // Both resets for the minimum length, with both clocks running
    @(posedge hclk);
    #(1.0);
    map_rst_n = 1'b0;
    hresetn   = 1'b0;
    map_edges = 0;
    bus_edges = 0;
    fork
      forever begin
        @(posedge clk_map);
        map_edges++;
      end
    join_none
    do begin
      @(posedge hclk);
      bus_edges++;
    end while (bus_edges < RESET_EDGES || map_edges < RESET_EDGES);
    #(1.0);
    hresetn      = 1'b1;
    map_rst_n    = 1'b1;
    map_checking = 1'b1;
    bus_checking = 1'b1;
    $display("four_state_tb: resets released at %0.2f ns", $realtime);

    // Idle through the sweep
    repeat (IDLE_CYCLES) @(posedge clk_map);

    // Register file
    query_rsp_ready = 1'b1;
    ahb_transfer(1'b0, 12'h000, 32'd0, id_value, error);
    ahb_transfer(1'b1, 12'h004, 32'h3, rdata, error);
    ahb_transfer(1'b0, 12'h004, 32'd0, rdata, error);
    ahb_transfer(1'b0, 12'h008, 32'd0, rdata, error);
    ahb_transfer(1'b0, 12'h00C, 32'd0, rdata, error);
    ahb_transfer(1'b0, 12'h018, 32'd0, rdata, error);
    ahb_transfer(1'b0, 12'h01C, 32'd0, rdata, error);
    ahb_transfer(1'b1, 12'h000, 32'd1, rdata, error);

    // Queries, a scroll by three fine cells, queries again
    map_query(16'h0000);
    map_query(16'h0041);
    map_query(16'h8000);
    map_query(16'h8123);
    ego_word({16'd0, 16'd192});
    repeat (200) @(posedge clk_map);
    map_query(16'h0041);
    map_query(16'h8123);
    ahb_transfer(1'b0, 12'h00C, 32'd0, rdata, error);
    repeat (20) @(posedge clk_map);

    // Summary
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_edges[index] != 0) begin
        $display("FAIL  %-16s X or Z on %0d of %0d edges checked, first at %0.2f ns",
                 names[index], unknown_edges[index], checked_edges[index], first_unknown[index]);
      end else if (checked_edges[index] == 0) begin
        $display("FAIL  %-16s never checked", names[index]);
      end else begin
        $display("PASS  %-16s known on %0d edges", names[index], checked_edges[index]);
      end
    end
    // The ID read shows that the bench reached the register file.
    if (id_value !== 32'h4F474631) begin
      $display("FAIL  %-16s ID read as %h", "bench", id_value);
    end
    $display("four_state_tb: done at %0.2f ns", $realtime);
    $finish;
  end

endmodule
