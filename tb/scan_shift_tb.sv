// ============================================================================
// scan_shift_tb.sv : shift bench for the tile and top netlists
// ============================================================================
`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam int  MAX_CYCLES   = 65536;
  localparam real SHIFT_PERIOD = 40.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];

  // Design under test, functional inputs idle
`ifdef SCAN_TOP
  grid_fuser dut (
    .clk_map         (clk),
    .hclk            (clk),
    .map_rst_n       (1'b1),
    .hresetn         (1'b1),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .radar_tvalid    (1'b0),
    .radar_tready    (),
    .radar_tdata     (64'd0),
    .radar_tlast     (1'b0),
    .lidar_tvalid    (1'b0),
    .lidar_tready    (),
    .lidar_tdata     (64'd0),
    .lidar_tlast     (1'b0),
    .ego_valid       (1'b0),
    .ego_ready       (),
    .ego_data        (32'd0),
    .query_req_valid (1'b0),
    .query_req_ready (),
    .query_req_addr  (16'd0),
    .query_rsp_valid (),
    .query_rsp_ready (1'b0),
    .query_rsp_data  (),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hrdata      (),
    .ahb_hresp       ()
  );
`else
  grid_tile dut (
    .clk_map   (clk),
    .map_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .upd_valid (2'd0),
    .upd_ready (),
    .upd_cell  (24'd0),
    .upd_free  (16'd0),
    .upd_occ   (16'd0),
    .clr_valid (1'b0),
    .clr_axis  (1'b0),
    .clr_index (7'd0),
    .clr_ready (),
    .qry_valid (1'b0),
    .qry_cell  (12'd0),
    .rsp_valid (),
    .rsp_data  (),
    .init_done ()
  );
`endif

  // Shift
  // Both clocks run in phase at the shift period. The input is changed on the
  // falling edge and the output is read just after, so that a chain of
  // length L shows the bit applied L falling edges earlier.
  string stimulus_file;
  string response_file;
  int    cycles;
  int    response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR scan_shift_tb needs +stimulus= +response= +cycles=");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("ERROR scan_shift_tb: %0d cycles is out of range", cycles);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("ERROR scan_shift_tb cannot write %s", response_file);
      $finish;
    end

    clk     = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(1.0);
      $fdisplay(response, "%b", scan_out);
      #(SHIFT_PERIOD / 2.0 - 1.0);
      clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b0;
    end
    $fclose(response);
    $display("scan_shift_tb: %0d cycles done", cycles);
    $finish;
  end

endmodule
