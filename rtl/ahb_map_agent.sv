// ============================================================================
// ahb_map_agent.sv : clk_map half of the register file crossing
// ============================================================================
module ahb_map_agent (
  input  logic        clk_map,
  input  logic        rst_n,
  input  logic        bus_rst_n,
  input  logic        req,
  output logic        ack,
  input  logic [11:2] hold_addr,
  input  logic        hold_write,
  input  logic [31:0] hold_wdata,
  output logic [31:0] rdata_hold,
  input  logic [1:0]  ctrl,
  output logic        radar_enable,
  output logic        lidar_enable,
  input  logic        map_ready,
  input  logic        map_idle,
  input  logic        scroll_busy,
  output logic [2:0]  status,
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  input  logic [31:0] radar_scans,
  input  logic [31:0] lidar_scans,
  input  logic [31:0] update_count,
  output logic [1:0]  tbl_valid,
  output logic        tbl_write,
  output logic [7:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic [1:0]  tbl_ready,
  input  logic [1:0]  tbl_rvalid,
  input  logic [63:0] tbl_rdata
);

  // ==========================================================================
  // Synchronizers from hclk
  // ==========================================================================

  logic req_sync;
  logic bus_run;

  sync_2ff u_sync_req (
    .clk   (clk_map),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  sync_2ff u_sync_bus_run (
    .clk   (clk_map),
    .rst_n (rst_n),
    .d     (bus_rst_n),
    .q     (bus_run)
  );

  sync_2ff u_sync_radar_enable (
    .clk   (clk_map),
    .rst_n (rst_n),
    .d     (ctrl[0]),
    .q     (radar_enable)
  );

  sync_2ff u_sync_lidar_enable (
    .clk   (clk_map),
    .rst_n (rst_n),
    .d     (ctrl[1]),
    .q     (lidar_enable)
  );

  // Status launch registers, so that each hclk synchronizer sees one flop
  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {scroll_busy, map_idle, map_ready};
    end
  end

  // ==========================================================================
  // Access sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    AGENT_IDLE,
    AGENT_TABLE,
    AGENT_READ
  } agent_state_t;

  agent_state_t state;
  logic         start;
  logic         start_table;
  logic         taken;
  logic         read_back;
  logic         sensor;
  logic         live;
  logic         done;
  logic [31:0]  register_value;
  logic [31:0]  table_value;

  // The hold registers are stable from req rising until ack is seen, so they
  // are sampled only on start, which follows from the req synchronizer.
  assign start       = (state == AGENT_IDLE) & req_sync & ~ack & bus_run;
  assign start_table = start & (hold_addr[11] | hold_addr[10]);
  assign taken       = |(tbl_valid & tbl_ready);
  assign read_back   = (state == AGENT_READ) & (|tbl_rvalid);
  assign table_value = sensor ? tbl_rdata[63:32] : tbl_rdata[31:0];

  // ORIGIN 0x00C, RADAR_SCANS 0x010, LIDAR_SCANS 0x014, UPDATES 0x018
  always_comb begin
    case (hold_addr[3:2])
      2'b11:   register_value = {origin_y, origin_x};
      2'b00:   register_value = radar_scans;
      2'b01:   register_value = lidar_scans;
      default: register_value = update_count;
    endcase
  end

  assign done = (start & ~start_table)
              | ((state == AGENT_TABLE) & taken & tbl_write)
              | read_back;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      state  <= AGENT_IDLE;
      sensor <= 1'b0;
    end else begin
      case (state)
        AGENT_IDLE: begin
          if (start_table) begin
            state  <= AGENT_TABLE;
            sensor <= hold_addr[11];
          end
        end
        AGENT_TABLE: begin
          if (taken && tbl_write) begin
            state <= AGENT_IDLE;
          end else if (taken) begin
            state <= AGENT_READ;
          end
        end
        default: begin
          if (read_back) begin
            state <= AGENT_IDLE;
          end
        end
      endcase
    end
  end

  // A table access already on the port runs to its end after a bus reset,
  // but live is cleared so that it raises no acknowledge.
  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      ack  <= 1'b0;
    end else if (!bus_run) begin
      live <= 1'b0;
      ack  <= 1'b0;
    end else begin
      if (start) begin
        live <= 1'b1;
      end
      if (done && (live || start)) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_map) begin
    if (start & ~start_table) begin
      rdata_hold <= register_value;
    end else if (read_back) begin
      rdata_hold <= table_value;
    end
  end

  // ==========================================================================
  // Table port
  // ==========================================================================

  // These registers reach the table SRAM through the rasterizer, so they take
  // a synchronous reset only.
  always_ff @(posedge clk_map) begin
    if (!rst_n) begin
      tbl_valid <= '0;
      tbl_write <= 1'b0;
    end else if (start_table) begin
      tbl_valid <= {hold_addr[11], ~hold_addr[11]};
      tbl_write <= hold_write;
    end else if (taken) begin
      tbl_valid <= '0;
    end
  end

  always_ff @(posedge clk_map) begin
    if (start_table) begin
      tbl_addr  <= hold_addr[9:2];
      tbl_wdata <= hold_wdata;
    end
  end

endmodule
