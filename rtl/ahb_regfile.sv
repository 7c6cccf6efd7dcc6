// ============================================================================
// ahb_regfile.sv : AHB-Lite register file with map-domain crossing
// ============================================================================
module ahb_regfile (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk_map,
  input  logic        map_rst_n,
  input  logic        scan_mode,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        map_ready,
  input  logic        map_idle,
  input  logic        scroll_busy,
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  input  logic [31:0] radar_scans,
  input  logic [31:0] lidar_scans,
  input  logic [31:0] update_count,
  output logic        radar_enable,
  output logic        lidar_enable,
  output logic [1:0]  tbl_valid,
  output logic        tbl_write,
  output logic [7:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic [1:0]  tbl_ready,
  input  logic [1:0]  tbl_rvalid,
  input  logic [63:0] tbl_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4F474631;

  // ==========================================================================
  // Resets and synchronizers
  // ==========================================================================

  logic       bus_rst_n;
  logic       map_side_rst_n;
  logic       ack;
  logic       ack_sync;
  logic       map_run;
  logic [2:0] map_status;
  logic       map_ready_sync;
  logic       map_idle_sync;
  logic       scroll_busy_sync;

  reset_sync u_bus_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (bus_rst_n)
  );

  reset_sync u_map_reset (
    .clk       (clk_map),
    .rst_in_n  (map_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (map_side_rst_n)
  );

  sync_2ff u_sync_ack (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_2ff u_sync_map_run (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (map_side_rst_n),
    .q     (map_run)
  );

  sync_2ff u_sync_map_ready (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (map_status[0]),
    .q     (map_ready_sync)
  );

  sync_2ff u_sync_map_idle (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (map_status[1]),
    .q     (map_idle_sync)
  );

  sync_2ff u_sync_scroll_busy (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (map_status[2]),
    .q     (scroll_busy_sync)
  );

  // The synchronizers behind bus_rst_n need two more edges to show the map
  // side, so accesses that use them wait for bus_live instead.
  logic [1:0] bus_settle;
  logic       bus_live;

  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      bus_settle <= '0;
    end else begin
      bus_settle <= {bus_settle[0], 1'b1};
    end
  end

  assign bus_live = bus_settle[1];

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  // The address and control pins are decoded ahead of their first register so
  // that ID, CTRL and STATUS answer without wait states.
  logic       address_phase;
  logic       word_access;
  logic       in_registers;
  logic [2:0] register_index;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_map_register;
  logic       hit_table;
  logic       bad_access;

  assign address_phase    = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_access      = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign in_registers     = (ahb_haddr[11:5] == 7'd0);
  assign register_index   = ahb_haddr[4:2];
  assign hit_id           = in_registers & (register_index == 3'd0);
  assign hit_ctrl         = in_registers & (register_index == 3'd1);
  assign hit_status       = in_registers & (register_index == 3'd2);
  assign hit_map_register = in_registers & (register_index >= 3'd3) & (register_index <= 3'd6);
  assign hit_table        = ahb_haddr[11] ^ ahb_haddr[10];

  assign bad_access = ~word_access
                    | ~(hit_id | hit_ctrl | hit_status | hit_map_register | hit_table)
                    | (ahb_hwrite & ~hit_ctrl & ~hit_table);

  // ==========================================================================
  // Data phase sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    BUS_READY,
    BUS_LOCAL,
    BUS_MAP,
    BUS_WAIT,
    BUS_ERROR
  } bus_state_t;

  bus_state_t  state;
  bus_state_t  state_next;
  logic        ready_next;
  logic        resp_next;
  logic        rdata_load;
  logic        ctrl_write;
  logic        ctrl_write_next;
  logic        launch;
  logic        req;
  logic        map_ok;
  logic [11:2] xfer_addr;
  logic        xfer_write;
  logic        xfer_ctrl;
  logic        xfer_status;
  logic [1:0]  ctrl;
  logic [1:0]  ctrl_view;
  logic        read_ctrl;
  logic        read_status;
  logic [31:0] local_value;
  logic [31:0] rdata_hold;
  logic [31:0] rdata_next;

  assign map_ok = map_ready_sync & map_run;

  always_comb begin
    state_next      = state;
    ready_next      = 1'b0;
    resp_next       = 1'b0;
    rdata_load      = 1'b0;
    ctrl_write_next = 1'b0;
    launch          = 1'b0;

    case (state)
      BUS_READY: begin
        ready_next = 1'b1;
        if (address_phase) begin
          if (bad_access) begin
            state_next = BUS_ERROR;
            ready_next = 1'b0;
            resp_next  = 1'b1;
          end else if (hit_map_register | hit_table) begin
            ready_next = 1'b0;
            if (bus_live && !map_ok) begin
              state_next = BUS_ERROR;
              resp_next  = 1'b1;
            end else if (bus_live && !ahb_hwrite && !req && !ack_sync) begin
              state_next = BUS_WAIT;
              launch     = 1'b1;
            end else begin
              state_next = BUS_MAP;
            end
          end else if (hit_id) begin
            rdata_load = 1'b1;
          end else if (!bus_live) begin
            state_next = BUS_LOCAL;
            ready_next = 1'b0;
          end else if (ahb_hwrite) begin
            ctrl_write_next = 1'b1;
          end else begin
            rdata_load = 1'b1;
          end
        end
      end

      // CTRL or STATUS access waiting for the register reset to release
      BUS_LOCAL: begin
        if (bus_live) begin
          state_next      = BUS_READY;
          ready_next      = 1'b1;
          ctrl_write_next = xfer_write;
          rdata_load      = ~xfer_write;
        end
      end

      // Writes wait here for their data, and any access waits for a
      // previous handshake to return to zero
      BUS_MAP: begin
        if (bus_live && !map_ok) begin
          state_next = BUS_ERROR;
          resp_next  = 1'b1;
        end else if (bus_live && !req && !ack_sync) begin
          state_next = BUS_WAIT;
          launch     = 1'b1;
        end
      end

      BUS_WAIT: begin
        if (ack_sync) begin
          state_next = BUS_READY;
          ready_next = 1'b1;
          rdata_load = ~xfer_write;
        end else if (!map_run) begin
          state_next = BUS_ERROR;
          resp_next  = 1'b1;
        end
      end

      default: begin
        state_next = BUS_READY;
        ready_next = 1'b1;
        resp_next  = 1'b1;
      end
    endcase
  end

  // Read data, with a CTRL write completing on this edge passed through
  assign ctrl_view   = ctrl_write ? ahb_hwdata[1:0] : ctrl;
  assign read_ctrl   = (state == BUS_READY) ? hit_ctrl : xfer_ctrl;
  assign read_status = (state == BUS_READY) ? hit_status : xfer_status;

  always_comb begin
    if (read_ctrl) begin
      local_value = {30'd0, ctrl_view};
    end else if (read_status) begin
      local_value = {29'd0, scroll_busy_sync, map_idle_sync, map_ready_sync};
    end else begin
      local_value = ID_VALUE;
    end
  end

  assign rdata_next = (state == BUS_WAIT) ? rdata_hold : local_value;

  // Address phase capture and bus outputs, released by hresetn directly
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state         <= BUS_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      ctrl_write    <= 1'b0;
      xfer_addr     <= '0;
      xfer_write    <= 1'b0;
      xfer_ctrl     <= 1'b0;
      xfer_status   <= 1'b0;
    end else begin
      state         <= state_next;
      ahb_hreadyout <= ready_next;
      ahb_hresp     <= resp_next;
      ctrl_write    <= ctrl_write_next;
      if (rdata_load) begin
        ahb_hrdata <= rdata_next;
      end
      if (state == BUS_READY && address_phase) begin
        xfer_addr   <= ahb_haddr[11:2];
        xfer_write  <= ahb_hwrite;
        xfer_ctrl   <= hit_ctrl;
        xfer_status <= hit_status;
      end
    end
  end

  // ==========================================================================
  // Registers behind the synchronized reset
  // ==========================================================================

  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      ctrl <= '0;
    end else if (ctrl_write) begin
      ctrl <= ahb_hwdata[1:0];
    end
  end

  // Four-phase request, dropped when the map domain is seen in reset
  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      req <= 1'b0;
    end else if (!map_run) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (state == BUS_WAIT && ack_sync) begin
      req <= 1'b0;
    end
  end

  // Hold registers carry no reset, so a bus reset cannot change them under
  // an access that the map side is still sampling. A read launched in its
  // address phase takes the address from the pins. Writes always launch
  // from BUS_MAP, which keeps the address decode off the write data enable.
  logic [11:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [11:2] launch_addr;
  logic        launch_write;

  assign launch_addr  = (state == BUS_READY) ? ahb_haddr[11:2] : xfer_addr;
  assign launch_write = (state == BUS_READY) ? ahb_hwrite : xfer_write;

  always_ff @(posedge hclk) begin
    if (launch) begin
      hold_addr  <= launch_addr;
      hold_write <= launch_write;
    end
    if (launch && state == BUS_MAP && xfer_write) begin
      hold_wdata <= ahb_hwdata;
    end
  end

  // ==========================================================================
  // Map side
  // ==========================================================================

  ahb_map_agent u_map_agent (
    .clk_map      (clk_map),
    .rst_n        (map_side_rst_n),
    .bus_rst_n    (bus_rst_n),
    .req          (req),
    .ack          (ack),
    .hold_addr    (hold_addr),
    .hold_write   (hold_write),
    .hold_wdata   (hold_wdata),
    .rdata_hold   (rdata_hold),
    .ctrl         (ctrl),
    .radar_enable (radar_enable),
    .lidar_enable (lidar_enable),
    .map_ready    (map_ready),
    .map_idle     (map_idle),
    .scroll_busy  (scroll_busy),
    .status       (map_status),
    .origin_x     (origin_x),
    .origin_y     (origin_y),
    .radar_scans  (radar_scans),
    .lidar_scans  (lidar_scans),
    .update_count (update_count),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_ready    (tbl_ready),
    .tbl_rvalid   (tbl_rvalid),
    .tbl_rdata    (tbl_rdata)
  );

endmodule
