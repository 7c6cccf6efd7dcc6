// ============================================================================
// grid_fuser_tb.sv : self-checking testbench of the grid fuser
// ============================================================================
module grid_fuser_tb;

  import grid_model_pkg::*;
  import grid_tb_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk_map;
  logic        hclk;
  logic        map_rst_n;
  logic        hresetn;
  logic        scan_en;
  logic        scan_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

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

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  grid_fuser dut (
    .clk_map         (clk_map),
    .hclk            (hclk),
    .map_rst_n       (map_rst_n),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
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
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================
  localparam real BUS_PERIOD = 10.0;

  real        map_period;
  string      test_name;
  int         seed;
  bit         failed;
  bit         passed;
  real        watchdog_ns;
  longint     map_cycle;
  longint     bus_cycle;
  fuser_model model;

  function automatic void fail(string reason);
    if (failed || passed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL test=%s seed=%0d map_cycle=%0d bus_cycle=%0d time=%0.3f ns: %s",
             test_name, seed, map_cycle, bus_cycle, $realtime, reason);
    $finish;
  endfunction

  initial begin
    failed    = 1'b0;
    passed    = 1'b0;
    map_cycle = 0;
    bus_cycle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", map_period))
      map_period = 8.47;
    void'($urandom(seed));
    model       = new();
    watchdog_ns = 2.0e6;
  end

  initial begin
    clk_map = 1'b0;
    #0.1;
    forever #(map_period / 2.0) clk_map = ~clk_map;
  end

  initial begin
    hclk = 1'b0;
    #1.3;
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
  end

  // Watchdog
  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
    end
  end

  // ==========================================================================
  // Falling-edge samples
  // ==========================================================================
  // Every port is sampled on the falling edge of its clock, and the rising edge
  // that follows works from these samples. The simulator may run bench code after
  // the design's registers on a rising edge, so pins read there are already new.
  logic        s_radar_tvalid;
  logic        s_radar_tready;
  logic [63:0] s_radar_tdata;
  logic        s_radar_tlast;
  logic        s_lidar_tvalid;
  logic        s_lidar_tready;
  logic [63:0] s_lidar_tdata;
  logic        s_lidar_tlast;
  logic        s_ego_valid;
  logic        s_ego_ready;
  logic [31:0] s_ego_data;
  logic        s_query_req_valid;
  logic        s_query_req_ready;
  logic [15:0] s_query_req_addr;
  logic        s_query_rsp_valid;
  logic        s_query_rsp_ready;
  logic [31:0] s_query_rsp_data;
  bit          map_reset_fell;
  int          map_reset_edges;

  logic        s_hsel;
  logic [1:0]  s_htrans;
  logic        s_hready;
  logic        s_hreadyout;
  logic        s_hresp;
  logic [31:0] s_hrdata;
  bit          bus_reset_fell;
  int          bus_reset_edges;

  initial begin
    map_reset_fell  = 1'b1;
    bus_reset_fell  = 1'b1;
    map_reset_edges = 0;
    bus_reset_edges = 0;
  end

  always @(negedge map_rst_n)
    map_reset_fell = 1'b1;

  always @(negedge hresetn)
    bus_reset_fell = 1'b1;

  // Map handshake outputs fall with map_rst_n, ahead of any clock edge
  always @(negedge map_rst_n) begin
    #0.5;
    if (!map_rst_n && (radar_tready || lidar_tready || ego_ready || query_req_ready || query_rsp_valid))
      fail("a map port is ready or valid 0.5 ns after map_rst_n fell");
  end

  always @(negedge clk_map) begin
    s_radar_tvalid    = radar_tvalid;
    s_radar_tready    = radar_tready;
    s_radar_tdata     = radar_tdata;
    s_radar_tlast     = radar_tlast;
    s_lidar_tvalid    = lidar_tvalid;
    s_lidar_tready    = lidar_tready;
    s_lidar_tdata     = lidar_tdata;
    s_lidar_tlast     = lidar_tlast;
    s_ego_valid       = ego_valid;
    s_ego_ready       = ego_ready;
    s_ego_data        = ego_data;
    s_query_req_valid = query_req_valid;
    s_query_req_ready = query_req_ready;
    s_query_req_addr  = query_req_addr;
    s_query_rsp_valid = query_rsp_valid;
    s_query_rsp_ready = query_rsp_ready;
    s_query_rsp_data  = query_rsp_data;
    map_reset_fell    = !map_rst_n;
  end

  always @(negedge hclk) begin
    s_hsel         = ahb_hsel;
    s_htrans       = ahb_htrans;
    s_hready       = ahb_hready;
    s_hreadyout    = ahb_hreadyout;
    s_hresp        = ahb_hresp;
    s_hrdata       = ahb_hrdata;
    bus_reset_fell = !hresetn;
  end

  // ==========================================================================
  // Map-domain state of the bench
  // ==========================================================================
  typedef struct {
    bit [63:0] data;
    bit        last;
    int        gap;
  } beat_t;

  typedef struct {
    bit [31:0] data;
    int        gap;
  } ego_t;

  typedef struct {
    bit [15:0] addr;
    int        gap;
    bit        strict;
  } query_t;

  class query_record;
    bit [15:0] addr;
    longint    accept_cycle;
    longint    first_valid_cycle;
    longint    waited;
    bit        strict;
    bit [15:0] extras [4][$];
  endclass

  // Drivers
  beat_t       beat_queue [2][$];
  bit          beat_presenting [2];
  bit          stream_hold [2];
  ego_t        ego_queue [$];
  bit          ego_presenting;
  bit          ego_hold;
  bit          ego_sync;
  bit          beat_started;
  query_t      query_queue [$];
  bit          query_presenting;
  bit          query_current_strict;
  int          rsp_mode;
  int          rsp_stall_left;

  // Map reset and sweep
  bit          map_reset_active;
  bit          map_ready_seen;
  bit          ego_ready_seen;
  bit          query_ready_seen;
  longint      map_release_wait;
  longint      map_ready_cycle;
  real         map_reset_time;
  real         map_release_time;
  int          map_resets;

  // Streams and enables
  bit          stream_enabled [2];
  real         stream_stop_time [2];
  real         last_accept_time;
  longint      beats_accepted [2];
  longint      egos_accepted;
  longint      same_edge_ego;

  // Scroll tracking
  longint      scroll_age;
  int          scroll_low_run;
  bit          scroll_seen_low;
  longint      scrolls_done;
  longint      longest_scroll;

  // Queries
  query_record outstanding [$];
  longint      last_query_cycle;
  bit          rsp_prev_valid;
  bit          rsp_prev_ready;
  bit [31:0]   rsp_prev_data;
  longint      settle_cycles;
  longint      queries_accepted;
  longint      responses;
  longint      strict_checks;
  longint      lenient_checks;
  longint      unchecked_cells;
  longint      max_latency;
  longint      min_latency;
  longint      isolated_max_latency;
  longint      latency_hist [16];

  initial begin
    foreach (beat_presenting[i]) begin
      beat_presenting[i]  = 1'b0;
      stream_hold[i]      = 1'b0;
      stream_enabled[i]   = 1'b0;
      stream_stop_time[i] = 0.0;
      beats_accepted[i]   = 0;
    end
    ego_presenting       = 1'b0;
    ego_hold             = 1'b0;
    ego_sync             = 1'b0;
    beat_started         = 1'b0;
    query_presenting     = 1'b0;
    query_current_strict = 1'b0;
    rsp_mode             = 0;
    rsp_stall_left       = 0;
    map_reset_active     = 1'b1;
    map_ready_seen       = 1'b0;
    ego_ready_seen       = 1'b0;
    query_ready_seen     = 1'b0;
    map_release_wait     = 0;
    map_ready_cycle      = 0;
    map_reset_time       = 0.0;
    map_release_time     = 0.0;
    map_resets           = 0;
    last_accept_time     = 0.0;
    egos_accepted        = 0;
    same_edge_ego        = 0;
    scroll_age           = 0;
    scroll_low_run       = 0;
    scroll_seen_low      = 1'b0;
    scrolls_done         = 0;
    longest_scroll       = 0;
    last_query_cycle     = -10;
    rsp_prev_valid       = 1'b0;
    rsp_prev_ready       = 1'b0;
    rsp_prev_data        = '0;
    settle_cycles        = 4000;
    queries_accepted     = 0;
    responses            = 0;
    strict_checks        = 0;
    lenient_checks       = 0;
    unchecked_cells      = 0;
    max_latency          = 0;
    min_latency          = 1000;
    isolated_max_latency = 0;
    foreach (latency_hist[i])
      latency_hist[i] = 0;

    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = '0;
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
    query_rsp_ready = 1'b1;
    map_rst_n       = 1'b0;
    hresetn         = 1'b0;
  end

  always @(posedge map_rst_n)
    map_release_time = $realtime;

  // ==========================================================================
  // Map-domain monitor
  // ==========================================================================
  function automatic string cell_name(int level, int cell_index);
    if (level == FINE)
      return $sformatf("fine (%0d, %0d)", cell_index % FINE_SIZE, cell_index / FINE_SIZE);
    return $sformatf("coarse (%0d, %0d)", cell_index % COARSE_SIZE, cell_index / COARSE_SIZE);
  endfunction

  function automatic string value_list(bit [15:0] values [$]);
    string text;
    text = "";
    foreach (values[i]) begin
      if (i == 6) begin
        text = {text, $sformatf(" and %0d more", values.size() - 6)};
        break;
      end
      text = {text, (i == 0) ? "" : " ", $sformatf("%04h", values[i])};
    end
    return text;
  endfunction

  function automatic void check_response(query_record record, bit [31:0] data);
    int        level;
    int        cells [4];
    int        count;
    bit [15:0] value;
    bit        strict;
    bit        found;

    query_cells(record.addr, level, cells, count);
    for (int slot = 0; slot < count; slot++) begin
      value = query_field(level, data, slot);
      if (!model.evaluate(level, cells[slot])) begin
        unchecked_cells++;
        continue;
      end
      strict = record.strict && model.last_touch[level][cells[slot]] < record.accept_cycle;
      if (record.accept_cycle - model.last_touch[level][cells[slot]] > settle_cycles &&
          !model.pending_clear_hits(level, cells[slot]) && record.extras[slot].size() == 0)
        strict = 1'b1;

      found = 1'b0;
      if (strict) begin
        foreach (model.final_values[i])
          if (model.final_values[i] == value)
            found = 1'b1;
        strict_checks++;
      end else begin
        foreach (model.held_values[i])
          if (model.held_values[i] == value)
            found = 1'b1;
        foreach (record.extras[slot][i])
          if (record.extras[slot][i] == value)
            found = 1'b1;
        lenient_checks++;
      end

      if (!found) begin
        fail($sformatf("query %04h accepted at map cycle %0d: %s read %04h, expected %s {%s}, radar updates %0d, lidar updates %0d",
                       record.addr, record.accept_cycle, cell_name(level, cells[slot]), value,
                       strict ? "final value" : "a value held since the last clear",
                       strict ? value_list(model.final_values) : value_list(model.held_values),
                       model.history[level][RADAR][cells[slot]].size(), model.history[level][LIDAR][cells[slot]].size()));
        return;
      end
    end
  endfunction

  // Cells of outstanding queries that a scroll is about to clear may still read their old values
  function automatic void keep_old_values();
    int level;
    int cells [4];
    int count;
    foreach (outstanding[q]) begin
      query_cells(outstanding[q].addr, level, cells, count);
      for (int slot = 0; slot < count; slot++) begin
        if (model.pending_clear_hits(level, cells[slot])) begin
          if (model.evaluate(level, cells[slot]))
            foreach (model.held_values[i])
              outstanding[q].extras[slot].push_back(model.held_values[i]);
        end
      end
    end
  endfunction

  // A scroll ends on the first edge that either port is ready again after both
  // were low for 8 edges. Every fine strip takes at least 16 cycles to clear.
  function automatic void track_scroll();
    bit low;
    low = !s_ego_ready && !s_query_req_ready;
    scroll_age++;
    if (scroll_low_run >= 8 && !low) begin
      if (scroll_age > longest_scroll)
        longest_scroll = scroll_age;
      keep_old_values();
      if (!model.finish_scroll(map_cycle))
        fail(model.last_error);
      scrolls_done++;
      scroll_low_run  = 0;
      scroll_seen_low = 1'b0;
      return;
    end
    if (low) begin
      scroll_low_run++;
      scroll_seen_low = 1'b1;
    end else begin
      scroll_low_run = 0;
    end
    if (!scroll_seen_low && scroll_age > 64)
      fail("ego_ready and query_req_ready did not fall within 64 cycles of an ego-motion word that moves the origin");
    if (scroll_age > 12000)
      fail("scroll did not finish within 12000 cycles");
  endfunction

  function automatic void enter_map_reset();
    if (map_reset_active)
      return;
    map_reset_active = 1'b1;
    map_ready_seen   = 1'b0;
    ego_ready_seen   = 1'b0;
    query_ready_seen = 1'b0;
    map_reset_time   = $realtime;
    map_resets++;
    model.reset_map();
    outstanding.delete();
    rsp_prev_valid   = 1'b0;
    scroll_low_run   = 0;
    scroll_seen_low  = 1'b0;
  endfunction

  function automatic void monitor_map_edge();
    bit            radar_take;
    bit            lidar_take;
    bit            ego_take;
    bit            query_take;
    query_record   record;

    // Reset, assertion seen on this edge or held
    if (!map_rst_n || map_reset_fell) begin
      if (!map_reset_active)
        map_reset_edges = 0;
      map_reset_edges++;
      if (map_reset_edges >= 2 && !map_rst_n &&
          (s_radar_tready || s_lidar_tready || s_ego_ready || s_query_req_ready || s_query_rsp_valid))
        fail("a map port is ready or valid while map_rst_n is low");
      enter_map_reset();
      map_release_wait = 0;
      return;
    end

    // Sweep after release
    if (map_reset_active) begin
      map_reset_active = 1'b0;
      map_release_wait = 0;
    end
    if (!map_ready_seen) begin
      map_release_wait++;
      if (s_query_rsp_valid)
        fail("query_rsp_valid during the sweep");
      if (s_radar_tready || s_lidar_tready || s_ego_ready || s_query_req_ready) begin
        if (map_release_wait < 512)
          fail($sformatf("a map port is ready %0d cycles after map_rst_n rose, before the 512-cycle sweep", map_release_wait));
        if (s_ego_ready)
          ego_ready_seen = 1'b1;
        if (s_query_req_ready)
          query_ready_seen = 1'b1;
      end
      if (ego_ready_seen && query_ready_seen) begin
        map_ready_seen  = 1'b1;
        map_ready_cycle = map_release_wait;
      end else if (map_release_wait > 602) begin
        fail("ego_ready or query_req_ready still 0 600 cycles after map_rst_n rose");
      end
    end

    // Enable bits
    for (int sensor = 0; sensor < 2; sensor++)
      if (!stream_enabled[sensor] && $realtime > stream_stop_time[sensor] && (sensor == RADAR ? s_radar_tready : s_lidar_tready))
        fail($sformatf("%s tready is 1 more than 4 clk_map cycles after its enable was cleared", sensor == RADAR ? "radar" : "lidar"));

    // Scroll end comes ahead of this edge's transfers
    if (model.scroll_pending)
      track_scroll();

    radar_take = s_radar_tvalid && s_radar_tready;
    lidar_take = s_lidar_tvalid && s_lidar_tready;
    ego_take   = s_ego_valid && s_ego_ready;
    query_take = s_query_req_valid && s_query_req_ready;

    // Beats, then the ego-motion word of the same edge
    if (radar_take) begin
      if (!model.accept_beat(RADAR, s_radar_tdata, s_radar_tlast, map_cycle))
        fail(model.last_error);
      beats_accepted[RADAR]++;
      last_accept_time = $realtime;
    end
    if (lidar_take) begin
      if (!model.accept_beat(LIDAR, s_lidar_tdata, s_lidar_tlast, map_cycle))
        fail(model.last_error);
      beats_accepted[LIDAR]++;
      last_accept_time = $realtime;
    end
    if (ego_take) begin
      if (model.scroll_pending)
        fail("ego-motion word accepted while a scroll was in progress");
      if (radar_take || lidar_take)
        same_edge_ego++;
      if (model.accept_ego(s_ego_data)) begin
        scroll_age      = 0;
        scroll_low_run  = 0;
        scroll_seen_low = 1'b0;
      end
      egos_accepted++;
      last_accept_time = $realtime;
    end

    // Query requests
    if (query_take) begin
      if (last_query_cycle == map_cycle - 1)
        fail("two queries accepted on consecutive edges");
      last_query_cycle    = map_cycle;
      record              = new();
      record.addr         = s_query_req_addr;
      record.accept_cycle = map_cycle;
      record.first_valid_cycle = -1;
      record.waited       = 0;
      record.strict       = query_current_strict;
      outstanding.push_back(record);
      queries_accepted++;
      last_accept_time = $realtime;
    end

    // Responses
    if (s_query_rsp_valid) begin
      if (outstanding.size() == 0) begin
        fail($sformatf("query response %08h with no query outstanding", s_query_rsp_data));
        return;
      end
      if (rsp_prev_valid && !rsp_prev_ready && s_query_rsp_data !== rsp_prev_data)
        fail($sformatf("query_rsp_data changed from %08h to %08h while query_rsp_ready was 0", rsp_prev_data, s_query_rsp_data));
      if (outstanding[0].first_valid_cycle < 0)
        outstanding[0].first_valid_cycle = map_cycle;
      if (s_query_rsp_ready) begin
        record_latency(outstanding[0]);
        check_response(outstanding[0], s_query_rsp_data);
        void'(outstanding.pop_front());
        responses++;
      end
    end else if (rsp_prev_valid && !rsp_prev_ready) begin
      fail("query_rsp_valid fell without a transfer");
    end
    rsp_prev_valid = s_query_rsp_valid;
    rsp_prev_ready = s_query_rsp_ready;
    rsp_prev_data  = s_query_rsp_data;

    // Query answered in time once the pins are free
    if (outstanding.size() > 0 && s_query_rsp_ready && !s_query_rsp_valid) begin
      outstanding[0].waited++;
      if (outstanding[0].waited > 200)
        fail($sformatf("query %04h accepted at map cycle %0d has no response", outstanding[0].addr, outstanding[0].accept_cycle));
    end
  endfunction

  // Latency from the accepting edge to the edge from which query_rsp_valid is 1
  function automatic void record_latency(query_record record);
    longint latency;
    latency = record.first_valid_cycle - 1 - record.accept_cycle;
    if (latency > max_latency)
      max_latency = latency;
    if (latency < min_latency)
      min_latency = latency;
    latency_hist[(latency > 15) ? 15 : latency]++;
  endfunction

  // ==========================================================================
  // Map-domain drivers
  // ==========================================================================
  task automatic set_stream(int sensor, bit valid, bit [63:0] data, bit last);
    if (sensor == RADAR) begin
      radar_tvalid <= valid;
      radar_tdata  <= data;
      radar_tlast  <= last;
    end else begin
      lidar_tvalid <= valid;
      lidar_tdata  <= data;
      lidar_tlast  <= last;
    end
  endtask

  task automatic drive_stream(int sensor, bit taken);
    beat_t beat;
    if (taken)
      beat_presenting[sensor] = 1'b0;
    if (!beat_presenting[sensor] && !stream_hold[sensor] && beat_queue[sensor].size() > 0) begin
      if (beat_queue[sensor][0].gap > 0) begin
        beat_queue[sensor][0].gap--;
      end else begin
        beat = beat_queue[sensor].pop_front();
        beat_presenting[sensor] = 1'b1;
        beat_started = 1'b1;
        set_stream(sensor, 1'b1, beat.data, beat.last);
      end
    end
    if (!beat_presenting[sensor])
      set_stream(sensor, 1'b0, {$urandom, $urandom}, 1'($urandom));
  endtask

  task automatic drive_ego(bit taken);
    ego_t word;
    if (taken)
      ego_presenting = 1'b0;
    if (!ego_presenting && !ego_hold && ego_queue.size() > 0 && (!model.scroll_pending || scroll_low_run >= 8) &&
        (!ego_sync || beat_started)) begin
      if (ego_queue[0].gap > 0) begin
        ego_queue[0].gap--;
      end else begin
        word = ego_queue.pop_front();
        ego_presenting = 1'b1;
        ego_valid <= 1'b1;
        ego_data  <= word.data;
      end
    end
    if (!ego_presenting) begin
      ego_valid <= 1'b0;
      ego_data  <= $urandom;
    end
  endtask

  task automatic drive_query(bit taken);
    query_t request;
    if (taken)
      query_presenting = 1'b0;
    if (!query_presenting && query_queue.size() > 0) begin
      if (query_queue[0].gap > 0) begin
        query_queue[0].gap--;
      end else begin
        request = query_queue.pop_front();
        query_presenting     = 1'b1;
        query_current_strict = request.strict;
        query_req_valid <= 1'b1;
        query_req_addr  <= request.addr;
      end
    end
    if (!query_presenting) begin
      query_req_valid <= 1'b0;
      query_req_addr  <= 16'($urandom);
    end
  endtask

  // 0 always ready, 1 toggling, 2 random, 3 long stalls
  task automatic drive_response_ready();
    bit ready;
    case (rsp_mode)
      1:       ready = !query_rsp_ready;
      2:       ready = 1'($urandom);
      3: begin
        if (rsp_stall_left > 0) begin
          rsp_stall_left--;
          ready = 1'b0;
        end else begin
          ready = 1'b1;
          if ($urandom_range(15, 0) == 0)
            rsp_stall_left = $urandom_range(60, 5);
        end
      end
      default: ready = 1'b1;
    endcase
    query_rsp_ready <= ready;
  endtask

  always @(posedge clk_map) begin
    bit live;
    map_cycle++;
    monitor_map_edge();
    live = map_rst_n && !map_reset_fell;
    beat_started = 1'b0;
    drive_stream(RADAR, live && s_radar_tvalid && s_radar_tready);
    drive_stream(LIDAR, live && s_lidar_tvalid && s_lidar_tready);
    drive_ego(live && s_ego_valid && s_ego_ready);
    drive_query(live && s_query_req_valid && s_query_req_ready);
    drive_response_ready();
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  localparam bit [1:0] IDLE   = 2'b00;
  localparam bit [1:0] BUSY   = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ    = 2'b11;

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        select;
    bit [31:0] wdata;
    int        gap;
    int        id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           ahb_next_id;
  bit           ahb_finished [int];
  bit           ahb_lost     [int];
  bit           ahb_error    [int];
  bit [31:0]    ahb_data     [int];
  int           ahb_length   [int];
  real          ahb_start    [int];
  real          ahb_end      [int];

  bit           addr_active;
  ahb_request_t addr_request;
  bit           data_active;
  ahb_request_t data_request;
  int           data_length;
  bit           error_first;
  bit           error_second;
  real          data_start_time;
  bit           data_strict_timing;
  bit           cancel_after_error;
  bit           bus_hold;

  logic         other_phase;
  logic         other_ready;
  int           other_wait;

  bit           bus_reset_active;
  bit           bus_release_request;
  bit           bus_release_go;
  real          bus_release_time;
  real          bus_reset_time;
  real          last_map_access_end;
  real          last_reset_event;
  bit [31:0]    ctrl_value;

  longint       ahb_okay_count;
  longint       ahb_error_count;
  longint       ahb_lost_count;
  int           ahb_longest_map;
  int           ahb_longest;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  initial begin
    ahb_next_id         = 0;
    addr_active         = 1'b0;
    data_active         = 1'b0;
    data_length         = 0;
    error_first         = 1'b0;
    error_second        = 1'b0;
    data_start_time     = 0.0;
    data_strict_timing  = 1'b0;
    cancel_after_error  = 1'b0;
    bus_hold            = 1'b0;
    other_phase         = 1'b0;
    other_ready         = 1'b1;
    other_wait          = 0;
    bus_reset_active    = 1'b1;
    bus_release_request = 1'b0;
    bus_release_go      = 1'b0;
    bus_release_time    = 0.0;
    bus_reset_time      = 0.0;
    last_map_access_end = -1.0e9;
    last_reset_event    = 0.0;
    ctrl_value          = '0;
    ahb_okay_count      = 0;
    ahb_error_count     = 0;
    ahb_lost_count      = 0;
    ahb_longest_map     = 0;
    ahb_longest         = 0;
    ahb_hsel            = 1'b0;
    ahb_haddr           = '0;
    ahb_htrans          = IDLE;
    ahb_hwrite          = 1'b0;
    ahb_hsize           = 3'd2;
    ahb_hwdata          = '0;
  end

  always @(negedge map_rst_n)
    last_reset_event = $realtime;

  always @(posedge map_rst_n)
    last_reset_event = $realtime;

  // Both stream enables fall with CTRL
  always @(negedge hresetn) begin
    last_reset_event = $realtime;
    bus_reset_time   = $realtime;
    for (int sensor = 0; sensor < 2; sensor++) begin
      if (stream_enabled[sensor])
        stream_stop_time[sensor] = $realtime + 4.0 * map_period + 0.01;
      stream_enabled[sensor] = 1'b0;
    end
  end

  function automatic bit ahb_is_register(bit [11:0] addr);
    return addr == REG_ID || addr == REG_CTRL || addr == REG_STATUS;
  endfunction

  function automatic int ahb_push(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size = 3'd2,
                                  bit [1:0] trans = NONSEQ, bit select = 1'b1, int gap = 0);
    ahb_request_t request;
    request.write  = write;
    request.addr   = addr;
    request.size   = size;
    request.trans  = trans;
    request.select = select;
    request.wdata  = wdata;
    request.gap    = gap;
    request.id     = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic drive_bus_idle();
    ahb_hsel   <= 1'($urandom_range(3, 0) == 0);
    ahb_haddr  <= 12'($urandom);
    ahb_htrans <= IDLE;
    ahb_hwrite <= 1'($urandom);
    ahb_hsize  <= 3'd2;
  endtask

  task automatic next_address_phase();
    if (ahb_queue.size() > 0 && !bus_hold) begin
      if (ahb_queue[0].gap > 0) begin
        ahb_queue[0].gap--;
        drive_bus_idle();
      end else begin
        addr_request = ahb_queue.pop_front();
        addr_active  = 1'b1;
        ahb_hsel   <= addr_request.select;
        ahb_haddr  <= addr_request.addr;
        ahb_htrans <= addr_request.trans;
        ahb_hwrite <= addr_request.write;
        ahb_hsize  <= addr_request.size;
        if (addr_request.select && addr_request.trans[1] && addr_request.write && addr_request.addr == REG_CTRL &&
            addr_request.size == 3'd2)
          for (int sensor = 0; sensor < 2; sensor++)
            if (addr_request.wdata[sensor])
              stream_enabled[sensor] = 1'b1;
      end
    end else begin
      drive_bus_idle();
    end
  endtask

  function automatic void abandon_transfers();
    if (data_active && data_request.select && data_request.trans[1]) begin
      ahb_lost[data_request.id] = 1'b1;
      ahb_lost_count++;
    end
    if (addr_active && addr_request.select && addr_request.trans[1]) begin
      ahb_lost[addr_request.id] = 1'b1;
      ahb_lost_count++;
    end
    data_active = 1'b0;
    addr_active = 1'b0;
  endfunction

  // Results and the side effects that the bench keeps track of
  function automatic void complete_transfer();
    int        id;
    bit        error;
    bit        fresh;
    bit [11:0] addr;
    int        sensor;

    id    = data_request.id;
    addr  = data_request.addr;
    error = s_hresp;
    fresh = data_start_time - bus_release_time < 8.5 * BUS_PERIOD;
    ahb_finished[id] = 1'b1;
    ahb_error[id]    = error;
    ahb_data[id]     = s_hrdata;
    ahb_length[id]   = data_length;
    ahb_start[id]    = data_start_time;
    ahb_end[id]      = $realtime;
    if (data_length > ahb_longest)
      ahb_longest = data_length;
    if (error)
      ahb_error_count++;
    else
      ahb_okay_count++;

    // Data phase lengths
    if (data_request.size != 3'd2 || addr[1:0] != 2'b00 || !reg_mapped(addr) ||
        data_request.write && !reg_writable(addr)) begin
      if (!error)
        fail($sformatf("illegal transfer to %03h (size %0d, write %0d) ended with OKAY", addr, data_request.size, data_request.write));
      if (data_length != 2 && !(fresh && data_length <= 6))
        fail($sformatf("ERROR response to %03h took %0d cycles, not 2", addr, data_length));
    end else if (ahb_is_register(addr)) begin
      if (error)
        fail($sformatf("%s of hclk register %03h ended with ERROR", data_request.write ? "write" : "read", addr));
      if (data_length != 1 && !(fresh && data_length <= 5))
        fail($sformatf("hclk register %03h took %0d cycles, not 1", addr, data_length));
    end else begin
      if (data_length > ahb_longest_map && !error)
        ahb_longest_map = data_length;
      if (!error && data_length > 20)
        fail($sformatf("map-domain access to %03h took %0d cycles, more than 20", addr, data_length));
      if (!error && data_strict_timing && data_length > 12 && !fresh)
        fail($sformatf("uncontended map-domain access to %03h took %0d cycles, more than 12", addr, data_length));
      last_map_access_end = $realtime;
    end

    // Side effects
    if (!error && data_request.write && addr == REG_CTRL) begin
      for (int bit_index = 0; bit_index < 2; bit_index++)
        if (!data_request.wdata[bit_index] && stream_enabled[bit_index]) begin
          stream_enabled[bit_index]   = 1'b0;
          stream_stop_time[bit_index] = $realtime + 4.0 * map_period + 0.01;
        end
      ctrl_value = {30'b0, data_request.wdata[1:0]};
    end
    if (!error && data_request.write && addr >= RADAR_TABLE && addr < 12'hC00) begin
      sensor = (addr >= LIDAR_TABLE) ? LIDAR : RADAR;
      model.write_table(sensor, (addr >> 2) & 255, data_request.wdata);
    end
  endfunction

  task automatic ahb_edge();
    bit ready;

    // Bus reset
    if (!hresetn || bus_reset_fell) begin
      if (!bus_reset_active) begin
        bus_reset_active = 1'b1;
        bus_reset_edges  = 0;
        abandon_transfers();
        ctrl_value = '0;
      end
      bus_reset_edges++;
      if (bus_reset_edges >= 2 && (s_hreadyout !== 1'b1 || s_hresp !== 1'b0))
        fail("ahb_hreadyout is not 1 or ahb_hresp is not 0 while hresetn is low");
      other_phase <= 1'b0;
      other_ready <= 1'b1;
      drive_bus_idle();
      ahb_hsel <= 1'b0;
      if (bus_release_request && bus_reset_edges >= 2) begin
        bus_release_request = 1'b0;
        bus_reset_active    = 1'b0;
        bus_release_time    = $realtime;
        last_reset_event    = $realtime;
        bus_release_go      = 1'b1;
        next_address_phase();
      end
      return;
    end

    // Our data phase, or none
    if (data_active && data_request.select && data_request.trans[1]) begin
      data_length++;
      if (error_first && !(s_hresp && s_hreadyout))
        fail("ERROR response without its second cycle (ahb_hresp 1 with ahb_hreadyout 1)");
      if (s_hresp && !s_hreadyout) begin
        if (error_first)
          fail("ERROR response holds ahb_hreadyout at 0 for more than one cycle");
        error_first = 1'b1;
      end else if (s_hresp && s_hreadyout) begin
        if (!error_first)
          fail("ERROR response without its first cycle (ahb_hresp 1 with ahb_hreadyout 0)");
        error_first = 1'b0;
      end
      if (data_length > 24)
        fail($sformatf("transfer to %03h has no response after 24 cycles", data_request.addr));
    end else if (s_hreadyout !== 1'b1 || s_hresp !== 1'b0) begin
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b outside a data phase of this slave", s_hreadyout, s_hresp));
    end

    ready = s_hready;
    if (ready) begin
      if (data_active && data_request.select && data_request.trans[1])
        complete_transfer();
      data_active = 1'b0;
      error_first = 1'b0;
      other_phase <= 1'b0;
      other_ready <= 1'b1;
      if (addr_active) begin
        data_active        = 1'b1;
        data_request       = addr_request;
        data_length        = 0;
        data_start_time    = $realtime;
        data_strict_timing = ($realtime - last_map_access_end >= 8.0 * BUS_PERIOD) && ($realtime - last_reset_event > 30.0 * BUS_PERIOD);
        addr_active        = 1'b0;
        ahb_hwdata <= data_request.write ? data_request.wdata : $urandom;
        if (!data_request.select && data_request.trans[1]) begin
          other_phase <= 1'b1;
          other_wait   = $urandom_range(3, 0);
          other_ready <= (other_wait == 0);
        end
      end else begin
        ahb_hwdata <= $urandom;
      end
      next_address_phase();
    end else begin
      if (other_phase) begin
        if (other_wait > 0)
          other_wait--;
        other_ready <= (other_wait == 0);
      end

      // The master may turn its next transfer into IDLE in the first ERROR cycle
      if (cancel_after_error && error_first && addr_active) begin
        ahb_queue.push_front(addr_request);
        addr_active = 1'b0;
        drive_bus_idle();
      end
    end
  endtask

  // hresetn rises just after the edge that presents the first address phase
  always @(posedge hclk) begin
    bus_cycle++;
    ahb_edge();
    if (bus_release_go) begin
      bus_release_go = 1'b0;
      #0.5;
      hresetn = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer tasks
  // --------------------------------------------------------------------------
  task automatic ahb_wait(int id);
    while (!ahb_finished.exists(id) && !ahb_lost.exists(id))
      @(posedge hclk);
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data, output bit error);
    int id;
    id = ahb_push(1'b0, addr, '0);
    ahb_wait(id);
    if (ahb_lost.exists(id))
      fail($sformatf("read of %03h abandoned without a reset", addr));
    data  = ahb_data[id];
    error = ahb_error[id];
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] data, output bit error);
    int id;
    id = ahb_push(1'b1, addr, data);
    ahb_wait(id);
    if (ahb_lost.exists(id))
      fail($sformatf("write of %03h abandoned without a reset", addr));
    error = ahb_error[id];
  endtask

  task automatic read_expect(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    bit        error;
    ahb_read(addr, data, error);
    if (error)
      fail($sformatf("read of %s (%03h) ended with ERROR", what, addr));
    else if (data !== expected)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic write_okay(bit [11:0] addr, bit [31:0] data, string what);
    bit error;
    ahb_write(addr, data, error);
    if (error)
      fail($sformatf("write of %08h to %s (%03h) ended with ERROR", data, what, addr));
  endtask

  task automatic set_ctrl(bit [1:0] bits);
    write_okay(REG_CTRL, {30'b0, bits}, "CTRL");
  endtask

  function automatic bit [11:0] table_addr(int sensor, int bin);
    return ((sensor == RADAR) ? RADAR_TABLE : LIDAR_TABLE) + 12'(bin * 4);
  endfunction

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  localparam real MIN_RESET_NS = 8.0 * BUS_PERIOD + 0.7;

  bit     feed_on;
  int     feed_gap_max;
  int     lidar_index;
  int     radar_index;
  int     lidar_steps_min;
  int     lidar_steps_max;
  int     radar_steps_min;
  int     radar_steps_max;
  bit     query_feed_on;
  int     query_feed_gap;
  bit     query_feed_coarse;
  bit [21:0] plan_acc_x;
  bit [21:0] plan_acc_y;

  initial begin
    feed_on           = 1'b0;
    feed_gap_max      = 0;
    lidar_index       = 0;
    radar_index       = 0;
    lidar_steps_min   = 56;
    lidar_steps_max   = 70;
    radar_steps_min   = 50;
    radar_steps_max   = 66;
    query_feed_on     = 1'b0;
    query_feed_gap    = 20;
    query_feed_coarse = 1'b1;
    plan_acc_x        = '0;
    plan_acc_y        = '0;
  end

  task automatic map_cycles(int count);
    /* verilator unroll_disable */
      repeat (count) @(posedge clk_map);
  endtask

  task automatic bus_cycles(int count);
    /* verilator unroll_disable */
      repeat (count) @(posedge hclk);
  endtask

  function automatic beat_t make_beat(ray_t ray, bit last, int gap);
    beat_t beat;
    beat.data = beat_of_ray(ray, 15'($urandom));
    beat.last = last;
    beat.gap  = gap;
    return beat;
  endfunction

  function automatic void push_ray(int sensor, ray_t ray, bit last = 1'b0, int gap = 0);
    beat_queue[sensor].push_back(make_beat(ray, last, gap));
  endfunction

  function automatic void push_query(bit [15:0] addr, int gap = 0, bit strict = 1'b0);
    query_t request;
    request.addr   = addr;
    request.gap    = gap;
    request.strict = strict;
    query_queue.push_back(request);
  endfunction

  function automatic void push_ego(int dx, int dy, int gap = 0);
    ego_t word;
    word.data  = {dy[15:0], dx[15:0]};
    word.gap   = gap;
    plan_acc_x = plan_acc_x + {{6{word.data[15]}}, word.data[15:0]};
    plan_acc_y = plan_acc_y + {{6{word.data[31]}}, word.data[31:16]};
    ego_queue.push_back(word);
  endfunction

  // A word that keeps the integer origin where it is
  function automatic void push_ego_fraction(int gap = 0);
    int dx;
    int dy;
    dx = int'($urandom_range(63, 0)) - int'(plan_acc_x[5:0]);
    dy = int'($urandom_range(63, 0)) - int'(plan_acc_y[5:0]);
    push_ego(dx, dy, gap);
  endfunction

  function automatic ray_t next_lidar_ray();
    ray_t ray;
    ray = ray_at(0, 0, lidar_angle(lidar_index, int'($urandom_range(10, 0)) - 5),
                 int'($urandom_range(lidar_steps_max, lidar_steps_min)), $urandom_range(3, 0) != 0);
    return ray;
  endfunction

  function automatic ray_t next_radar_ray();
    ray_t ray;
    ray = ray_at(RADAR_X, RADAR_Y, radar_angle(radar_index, int'($urandom_range(10, 0)) - 5),
                 int'($urandom_range(radar_steps_max, radar_steps_min)), $urandom_range(4, 0) >= 2);
    return ray;
  endfunction

  // Rotating lidar and sweeping radar, topped up while feed_on is set
  initial begin
    @(posedge clk_map);
    forever begin
      @(posedge clk_map);
      if (feed_on) begin
        if (beat_queue[LIDAR].size() < 3) begin
          push_ray(LIDAR, next_lidar_ray(), (lidar_index % LIDAR_RAYS_PER_TURN) == LIDAR_RAYS_PER_TURN - 1,
                   (feed_gap_max > 0) ? int'($urandom_range(feed_gap_max, 0)) : 0);
          lidar_index++;
        end
        if (beat_queue[RADAR].size() < 3) begin
          push_ray(RADAR, next_radar_ray(), (radar_index % RADAR_RAYS_PER_SWEEP) == RADAR_RAYS_PER_SWEEP - 1,
                   (feed_gap_max > 0) ? int'($urandom_range(feed_gap_max, 0)) : 0);
          radar_index++;
        end
      end
      if (query_feed_on && query_queue.size() == 0) begin
        if (query_feed_coarse && $urandom_range(3, 0) == 0)
          push_query({1'b1, 5'($urandom), 10'($urandom)}, int'($urandom_range(query_feed_gap, 0)));
        else
          push_query({1'b0, 15'($urandom)}, int'($urandom_range(query_feed_gap, 0)));
      end
    end
  end

  task automatic release_bus_reset();
    bus_release_request = 1'b1;
    while (bus_release_request)
      @(posedge hclk);
  endtask

  task automatic pulse_map_reset(real length_ns);
    map_rst_n = 1'b0;
    #(length_ns);
    map_rst_n = 1'b1;
  endtask

  task automatic read_status(output bit [31:0] status);
    bit error;
    ahb_read(REG_STATUS, status, error);
    if (error)
      fail("STATUS read ended with ERROR");
    if (status[31:3] != 0)
      fail($sformatf("STATUS reserved bits read %08h", status));
  endtask

  task automatic do_wait_map_ready();
    bit [31:0] status;
    while (!map_ready_seen)
      @(posedge clk_map);
    bus_cycles(9);
    read_status(status);
    if (!status[0])
      fail($sformatf("STATUS map_ready is 0 9 hclk cycles after the map ports became ready (STATUS %08h)", status));
  endtask

  task automatic power_on();
    #(2.5 * MIN_RESET_NS);
    release_bus_reset();
    #(3.7);
    map_rst_n = 1'b1;
    wait_map_ready();
    read_expect(REG_ID, ID_VALUE, "ID");
    read_expect(REG_CTRL, 32'h0, "CTRL after reset");
  endtask

  task automatic do_load_tables(int profile, int first_bin, int last_bin);
    int ids [$];
    /* verilator unroll_disable */
    for (int bin = first_bin; bin <= last_bin; bin++)
      for (int sensor = 0; sensor < 2; sensor++)
        ids.push_back(ahb_push(1'b1, table_addr(sensor, bin), profile_word(profile, sensor, bin, $urandom)));
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (ahb_error[ids[i]])
        fail($sformatf("table write %0d of the load ended with ERROR", i));
    end
  endtask

  task automatic do_check_tables(int first_bin, int last_bin);
    int ids [$];
    int bin_list [$];
    int sensor_list [$];
    /* verilator unroll_disable */
    for (int bin = first_bin; bin <= last_bin; bin++)
      for (int sensor = 0; sensor < 2; sensor++) begin
        ids.push_back(ahb_push(1'b0, table_addr(sensor, bin), '0));
        bin_list.push_back(bin);
        sensor_list.push_back(sensor);
      end
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (ahb_lost.exists(ids[i]) || ahb_error[ids[i]])
        fail($sformatf("table read of sensor %0d word %0d failed", sensor_list[i], bin_list[i]));
      else if (model.table_known[sensor_list[i]][bin_list[i]] && ahb_data[ids[i]] !== model.sensor_table[sensor_list[i]][bin_list[i]])
        fail($sformatf("table %0d word %0d reads %08h, expected %08h", sensor_list[i], bin_list[i], ahb_data[ids[i]],
                       model.sensor_table[sensor_list[i]][bin_list[i]]));
    end
  endtask

  function automatic bit bench_busy();
    return beat_queue[RADAR].size() > 0 || beat_queue[LIDAR].size() > 0 || beat_presenting[RADAR] || beat_presenting[LIDAR] ||
           ego_queue.size() > 0 || ego_presenting || query_queue.size() > 0 || query_presenting ||
           outstanding.size() > 0 || model.scroll_pending;
  endfunction

  // Quiet once STATUS reads ready, idle and no scroll 8 hclk cycles after the last transfer
  task automatic do_wait_quiet();
    bit [31:0] status;
    int        polls;
    feed_on       = 1'b0;
    query_feed_on = 1'b0;
    while (bench_busy())
      @(posedge clk_map);
    polls = 0;
    forever begin
      while ($realtime - last_accept_time < 8.5 * BUS_PERIOD)
        @(posedge hclk);
      read_status(status);
      if (status[2:0] == 3'b011)
        break;
      polls++;
      if (polls > 3000)
        fail($sformatf("STATUS still %08h after %0d reads once the ports were quiet", status, polls));
    end
  endtask

  // Strict reads of every cell, or of the cells touched since the last map reset
  task automatic do_check_map(bit all_cells);
    int cells [4];
    int level;
    int count;
    bit wanted;
    bit [15:0] addr;
    /* verilator unroll_disable */
    for (int row = 0; row < FINE_SIZE; row++)
      for (int group = 0; group < FINE_SIZE / 2; group++) begin
        addr   = {1'b0, 2'($urandom), row[6:0], group[5:0]};
        wanted = all_cells || model.last_touch[FINE][fine_index(2 * group, row)] != 0 ||
                 model.last_touch[FINE][fine_index(2 * group + 1, row)] != 0 || $urandom_range(31, 0) == 0;
        if (wanted)
          push_query(addr, 0, 1'b1);
      end
    /* verilator unroll_disable */
    for (int row = 0; row < COARSE_SIZE; row++)
      for (int group = 0; group < COARSE_SIZE / 4; group++) begin
        addr   = {1'b1, 5'($urandom), row[5:0], group[3:0]};
        wanted = all_cells || $urandom_range(31, 0) == 0;
        /* verilator unroll_disable */
        for (int i = 0; i < 4; i++)
          if (model.last_touch[COARSE][coarse_index(4 * group + i, row)] != 0)
            wanted = 1'b1;
        if (wanted)
          push_query(addr, 0, 1'b1);
      end
    while (query_queue.size() > 0 || query_presenting || outstanding.size() > 0)
      @(posedge clk_map);
  endtask

  task automatic do_check_registers();
    bit [31:0] status;
    read_expect(REG_ID, ID_VALUE, "ID");
    read_expect(REG_CTRL, ctrl_value, "CTRL");
    read_expect(REG_ORIGIN, {model.origin_y, model.origin_x}, "ORIGIN");
    read_expect(REG_RADAR_SCANS, model.radar_scans, "RADAR_SCANS");
    read_expect(REG_LIDAR_SCANS, model.lidar_scans, "LIDAR_SCANS");
    read_expect(REG_UPDATES, model.update_count, "UPDATES");
    read_status(status);
    if (status[2:0] != 3'b011)
      fail($sformatf("STATUS reads %08h when quiet, expected 00000003", status));
  endtask

  // Fine updates per clk_map cycle from two reads of UPDATES
  task automatic do_measure_rate(int window, output real rate);
    int        first_id;
    int        last_id;
    real       first_time;
    real       last_time;
    bit [31:0] count;
    first_id = ahb_push(1'b0, REG_UPDATES, '0);
    ahb_wait(first_id);
    map_cycles(window);
    last_id = ahb_push(1'b0, REG_UPDATES, '0);
    ahb_wait(last_id);
    if (ahb_error[first_id] || ahb_error[last_id])
      fail("UPDATES read ended with ERROR");
    first_time = (ahb_start[first_id] + ahb_end[first_id]) / 2.0;
    last_time  = (ahb_start[last_id] + ahb_end[last_id]) / 2.0;
    count      = ahb_data[last_id] - ahb_data[first_id];
    rate       = count / ((last_time - first_time) / map_period);
  endtask

  task automatic summary(string checks);
    $display("SUMMARY test=%s seed=%0d map_cycles=%0d beats=%0d/%0d fine_updates=%0d coarse_updates=%0d clipped=%0d egos=%0d scrolls=%0d queries=%0d strict=%0d lenient=%0d unchecked=%0d latency=%0d..%0d ahb_okay=%0d ahb_error=%0d ahb_lost=%0d map_resets=%0d %s",
             test_name, seed, map_cycle, beats_accepted[RADAR], beats_accepted[LIDAR], model.fine_total, model.coarse_total,
             model.fine_clipped, egos_accepted, scrolls_done, responses, strict_checks, lenient_checks, unchecked_cells,
             (min_latency > max_latency) ? 0 : min_latency, max_latency, ahb_okay_count, ahb_error_count, ahb_lost_count,
             map_resets, checks);
  endtask

  task automatic finish_pass();
    map_cycles(4);
    if (failed)
      return;
    passed = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask


  // ==========================================================================
  // Check service
  // ==========================================================================
  // The heavy checks run in this one process and the tests call them through
  // run_job. Verilator inlines every task at each call, so a check called from
  // many places would otherwise be compiled many times over.
  typedef enum int {
    JOB_NONE,
    JOB_CHECK_MAP,
    JOB_CHECK_REGISTERS,
    JOB_CHECK_TABLES,
    JOB_LOAD_TABLES,
    JOB_WAIT_QUIET,
    JOB_WAIT_MAP_READY,
    JOB_EXPECT_DRAIN,
    JOB_RESOLVE_WORD,
    JOB_MEASURE_RATE
  } job_t;

  job_t      job_request;
  int        job_arg [3];
  bit [31:0] job_word [2];
  string     job_text;
  real       job_rate;

  initial begin
    job_request = JOB_NONE;
    forever begin
      wait (job_request != JOB_NONE);
      case (job_request)
        JOB_CHECK_MAP:       do_check_map(1'(job_arg[0]));
        JOB_CHECK_REGISTERS: do_check_registers();
        JOB_CHECK_TABLES:    do_check_tables(job_arg[0], job_arg[1]);
        JOB_LOAD_TABLES:     do_load_tables(job_arg[0], job_arg[1], job_arg[2]);
        JOB_WAIT_QUIET:      do_wait_quiet();
        JOB_WAIT_MAP_READY:  do_wait_map_ready();
        JOB_EXPECT_DRAIN:    do_expect_drain();
        JOB_RESOLVE_WORD:    do_resolve_table_word(job_arg[0], job_arg[1], job_word[0], job_word[1], job_text);
        JOB_MEASURE_RATE:    do_measure_rate(job_arg[0], job_rate);
        default: ;
      endcase
      job_request = JOB_NONE;
    end
  end

  task automatic run_job(job_t job, int arg0 = 0, int arg1 = 0, int arg2 = 0);
    job_arg[0]  = arg0;
    job_arg[1]  = arg1;
    job_arg[2]  = arg2;
    job_request = job;
    wait (job_request == JOB_NONE);
  endtask

  task automatic check_map(bit all_cells);
    run_job(JOB_CHECK_MAP, all_cells);
  endtask

  task automatic check_registers();
    run_job(JOB_CHECK_REGISTERS);
  endtask

  task automatic check_tables(int first_bin, int last_bin);
    run_job(JOB_CHECK_TABLES, first_bin, last_bin);
  endtask

  task automatic load_tables(int profile, int first_bin, int last_bin);
    run_job(JOB_LOAD_TABLES, profile, first_bin, last_bin);
  endtask

  task automatic wait_quiet();
    run_job(JOB_WAIT_QUIET);
  endtask

  task automatic wait_map_ready();
    run_job(JOB_WAIT_MAP_READY);
  endtask

  task automatic expect_drain();
    run_job(JOB_EXPECT_DRAIN);
  endtask

  task automatic resolve_table_word(int sensor, int bin, bit [31:0] old_word, bit [31:0] new_word, string what);
    job_word[0] = old_word;
    job_word[1] = new_word;
    job_text    = what;
    run_job(JOB_RESOLVE_WORD, sensor, bin);
  endtask

  task automatic measure_rate(int window, output real rate);
    run_job(JOB_MEASURE_RATE, window);
    rate = job_rate;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: both sensors busy, ego-motion and queries mixed in
  // --------------------------------------------------------------------------
  task automatic run_workload();
    real rate;
    watchdog_ns = 1.2e6;
    power_on();
    load_tables(PROFILE_SENSOR, 0, 127);
    set_ctrl(2'b11);

    // Warm-up with scrolls
    feed_on        = 1'b1;
    query_feed_on  = 1'b1;
    query_feed_gap = 40;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      push_ego(37, (i % 3) - 1, int'($urandom_range(200, 120)));
      map_cycles(250);
    end
    while (ego_queue.size() > 0 || model.scroll_pending)
      @(posedge clk_map);

    // Measurement window with sub-cell motion only
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++)
      push_ego_fraction(int'($urandom_range(600, 300)));
    map_cycles(200);
    measure_rate(6000, rate);
    $display("FIGURE updates_per_cycle %0.3f", rate);

    // Turn and stop
    push_ego(-90, 150, 50);
    push_ego(20, -70, 300);
    map_cycles(1200);
    wait_quiet();
    check_registers();
    check_map(1'b1);
    check_registers();
    summary($sformatf("updates_per_cycle=%0.3f same_edge_ego=%0d", rate, same_edge_ego));
  endtask

  // --------------------------------------------------------------------------
  // latency: uncontended fine and coarse queries
  // --------------------------------------------------------------------------
  task automatic run_latency();
    longint isolated_max;
    longint isolated_min;
    watchdog_ns = 4.0e5;
    settle_cycles = 200;
    power_on();
    load_tables(PROFILE_SENSOR, 0, 63);
    set_ctrl(2'b11);
    lidar_steps_min = 20;
    lidar_steps_max = 30;
    radar_steps_min = 20;
    radar_steps_max = 30;
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++) begin
      push_ray(LIDAR, next_lidar_ray());
      lidar_index += 4;
      if (i % 2 == 0) begin
        push_ray(RADAR, next_radar_ray());
        radar_index += 3;
      end
    end
    wait_quiet();

    // One query at a time
    max_latency = 0;
    min_latency = 1000;
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) begin
      if (i % 2 == 0)
        push_query(fine_query_addr(int'($urandom_range(60, 0)) - 30, int'($urandom_range(60, 0)) - 30), 0, 1'b1);
      else
        push_query(coarse_query_addr(int'($urandom_range(20, 0)) - 10, int'($urandom_range(20, 0)) - 10), 0, 1'b1);
      while (query_queue.size() > 0 || query_presenting || outstanding.size() > 0)
        @(posedge clk_map);
      map_cycles(int'($urandom_range(12, 3)));
    end
    isolated_max = max_latency;
    isolated_min = min_latency;
    $display("FIGURE query_latency_cycles %0d", isolated_max);
    if (isolated_max > 7)
      fail($sformatf("uncontended query latency %0d cycles, above the limit of 7", isolated_max));

    // Back to back, still without updates
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++)
      push_query({i[0], 15'($urandom)}, 0, 1'b1);
    while (query_queue.size() > 0 || query_presenting || outstanding.size() > 0)
      @(posedge clk_map);
    if (max_latency > 7)
      fail($sformatf("back-to-back query latency %0d cycles without updates, above the limit of 7", max_latency));

    wait_quiet();
    check_registers();
    check_map(1'b0);
    summary($sformatf("isolated_latency=%0d..%0d", isolated_min, isolated_max));
  endtask

  // --------------------------------------------------------------------------
  // axis: rays on one tile pair, and rays that leave the windows
  // --------------------------------------------------------------------------
  task automatic axis_phase(int kind, output real rate);
    ray_t ray;
    /* verilator unroll_disable */
    for (int i = 0; i < 60; i++) begin
      /* verilator unroll_disable */
      for (int sensor = 0; sensor < 2; sensor++) begin
        case (kind)
          0:       ray = '{-32, 2 + 2 * sensor, 31, 2 + 2 * sensor, 1'(i % 3 == 0)};
          1:       ray = '{10 - 2 * sensor, -32, 10 - 2 * sensor, 31, 1'(i % 4 == 0)};
          default: ray = '{-32 + 2 * sensor, -32, 31 + 2 * sensor, 31, 1'(i % 5 == 0)};
        endcase
        if (i % 2 == 1) begin
          ray = '{ray.end_x, ray.end_y, ray.start_x, ray.start_y, ray.hit};
        end
        push_ray(sensor, ray);
      end
    end
    map_cycles(150);
    measure_rate(900, rate);
    while (beat_queue[RADAR].size() > 0 || beat_queue[LIDAR].size() > 0)
      @(posedge clk_map);
  endtask

  task automatic run_axis();
    real  rate_x;
    real  rate_y;
    real  rate_diagonal;
    real  rate;
    real  rates [3];
    ray_t rays [$];
    watchdog_ns = 1.2e6;
    power_on();
    load_tables(PROFILE_SENSOR, 0, 255);
    set_ctrl(2'b11);

    /* verilator unroll_disable */
    for (int kind = 0; kind < 3; kind++) begin
      axis_phase(kind, rates[kind]);
    end
    rate_x        = rates[0];
    rate_y        = rates[1];
    rate_diagonal = rates[2];
    rate          = rate_x;
    if (rate_y < rate)
      rate = rate_y;
    if (rate_diagonal < rate)
      rate = rate_diagonal;
    $display("FIGURE axis_updates_per_cycle %0.3f", rate);
    wait_quiet();

    // Rays that leave the windows or start outside them
    rays.push_back('{0, 0, 80, 0, 1'b1});
    rays.push_back('{0, 1, -100, 7, 1'b1});
    rays.push_back('{3, -2, 5, 300, 1'b1});
    rays.push_back('{0, 0, 200, 200, 1'b1});
    rays.push_back('{-5, 3, -130, -129, 1'b1});
    rays.push_back('{1, 1, 2047, -2048, 1'b1});
    rays.push_back('{-2048, -2048, 2047, 2047, 1'b1});
    rays.push_back('{70, 5, 100, 9, 1'b1});
    rays.push_back('{-90, -3, -60, -3, 1'b1});
    rays.push_back('{20, -65, 20, 40, 1'b1});
    rays.push_back('{300, 0, 0, 0, 1'b1});
    rays.push_back('{-63, 63, 63, -64, 1'b1});
    rays.push_back('{-64, -64, -64, -64, 1'b1});
    rays.push_back('{63, 63, 64, 64, 1'b1});
    rays.push_back('{127, 0, 129, 0, 1'b1});
    rays.push_back('{-600, 100, 600, -100, 1'b0});

    // Coarse walks long enough for the range bin to saturate at 255
    rays.push_back('{-127, -127, 127, 127, 1'b1});
    rays.push_back('{125, -126, -126, 124, 1'b0});
    rays.push_back('{-126, 3, 127, -60, 1'b1});
    rays.push_back('{9, -127, -50, 127, 1'b1});
    foreach (rays[i])
      push_ray(i % 2, rays[i], 1'b0, int'($urandom_range(3, 0)));
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++)
      push_ray(i % 2, ray_at(int'($urandom_range(20, 0)) - 10, int'($urandom_range(20, 0)) - 10,
                             2.0 * PI * $urandom_range(359, 0) / 360.0, int'($urandom_range(400, 60)), 1'b1));
    wait_quiet();
    check_map(1'b1);
    check_registers();
    summary($sformatf("rate_x=%0.3f rate_y=%0.3f rate_diagonal=%0.3f", rate_x, rate_y, rate_diagonal));
  endtask

  // --------------------------------------------------------------------------
  // scroll: moves on both axes and signs during traffic
  // --------------------------------------------------------------------------
  task automatic strip_queries();
    int level;
    int index;
    int position;
    foreach (model.pending_clears[i]) begin
      if (i >= 6)
        break;
      level    = model.pending_clears[i].level;
      index    = model.pending_clears[i].index;
      position = int'($urandom_range((level == FINE) ? 127 : 63, 0));
      if (level == FINE)
        push_query((model.pending_clears[i].axis == 0) ? fine_query_addr(index, position) : fine_query_addr(position, index));
      else
        push_query((model.pending_clears[i].axis == 0) ? coarse_query_addr(index, position) : coarse_query_addr(position, index));
    end
  endtask

  task automatic scroll_step(int dx, int dy, bit check_busy);
    longint    scrolls_before;
    bit [31:0] status;
    bit [31:0] origin;
    bit        error;
    scrolls_before   = scrolls_done;
    ego_sync = 1'($urandom);
    push_ego(dx, dy);
    while (ego_queue.size() > 0 || ego_presenting)
      @(posedge clk_map);
    ego_sync = 1'b0;
    if (model.scroll_pending)
      strip_queries();
    if (check_busy && model.scroll_pending) begin
      while (model.scroll_pending && scroll_low_run < 8)
        @(posedge clk_map);
      bus_cycles(10);
      if (model.scroll_pending) begin
        read_status(status);
        if (model.scroll_pending && status[2:0] != 3'b101)
          fail($sformatf("STATUS reads %08h during a scroll, expected map_ready, busy and not idle", status));
        ahb_read(REG_ORIGIN, origin, error);
        if (model.scroll_pending && (error || origin !== {model.old_origin_y, model.old_origin_x}))
          fail($sformatf("ORIGIN reads %08h during a scroll, expected the old origin %04h%04h",
                         origin, model.old_origin_y, model.old_origin_x));
      end
    end
    map_cycles(int'($urandom_range(400, 150)));
  endtask

  // Moves in 1/64 cell: single cells on both axes and signs, several cells,
  // sub-cell words, and moves beyond the fine and the coarse window
  int scroll_moves [16][2] = '{
    '{64, 0}, '{-64, 0}, '{0, 64}, '{0, -64}, '{5 * 64, 0}, '{0, -7 * 64}, '{3 * 64 + 10, 3 * 64 - 5},
    '{20, -20}, '{20, -20}, '{30, -30}, '{-2 * 64, 4 * 64}, '{130 * 64, 0}, '{0, -200 * 64},
    '{300 * 64, 17 * 64}, '{-64, -64}, '{-9 * 64, 0}
  };

  task automatic run_scroll();
    watchdog_ns = 1.6e6;
    power_on();
    load_tables(PROFILE_SENSOR, 0, 127);
    set_ctrl(2'b11);
    feed_on        = 1'b1;
    feed_gap_max   = 6;
    query_feed_on  = 1'b1;
    query_feed_gap = 3;
    map_cycles(400);

    /* verilator unroll_disable */
    for (int step = 0; step < 22; step++) begin
      if (step < 16)
        scroll_step(scroll_moves[step][0], scroll_moves[step][1], 1'(step >= 11 && step <= 13));
      else
        scroll_step(int'($urandom_range(400, 0)) - 200, int'($urandom_range(400, 0)) - 200, 1'b0);
    end

    wait_quiet();
    check_map(1'b1);
    check_registers();
    summary($sformatf("clears=%0d same_edge_ego=%0d longest_scroll=%0d", model.clear_count, same_edge_ego, longest_scroll));
  endtask

  // --------------------------------------------------------------------------
  // hazard: one tile, bank and word from both lanes at every distance
  // --------------------------------------------------------------------------
  function automatic ray_t point_ray(int x, int y, bit hit);
    return '{x, y, x, y, hit};
  endfunction

  task automatic drain_queries();
    while (query_queue.size() > 0 || query_presenting || outstanding.size() > 0)
      @(posedge clk_map);
  endtask

  task automatic settle();
    while (bench_busy())
      @(posedge clk_map);
    map_cycles(40);
  endtask

  task automatic run_hazard();
    int   base_x;
    int   base_y;
    int   case_index;
    int   other_x;
    int   other_y;
    longint held;
    watchdog_ns = 1.2e6;
    settle_cycles = 300;
    power_on();
    load_tables(PROFILE_HAZARD, 0, 8);
    set_ctrl(2'b11);

    // Same cell and same word from both lanes, relative timing swept
    case_index = 0;
    /* verilator unroll_disable */
    for (int distance = 0; distance <= 12; distance++) begin
      /* verilator unroll_disable */
      for (int pattern = 0; pattern < 4; pattern++) begin
        base_x = -64 + 8 * (case_index % 16);
        base_y = -64 + 4 * (case_index / 16);
        case_index++;
        /* verilator unroll_disable */
        for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
          case (pattern)
            0: begin
              push_ray(RADAR, point_ray(base_x, base_y, 1'(repeat_index)));
              push_ray(LIDAR, point_ray(base_x, base_y, 1'(~repeat_index)), 1'b0, distance);
            end
            1: begin
              push_ray(RADAR, point_ray(base_x, base_y, 1'b1));
              push_ray(LIDAR, point_ray(base_x + 4, base_y, 1'b0), 1'b0, distance);
            end
            2: begin
              push_ray(RADAR, point_ray(base_x, base_y, 1'(repeat_index)));
              push_ray(RADAR, point_ray(base_x, base_y, 1'(~repeat_index)), 1'b0, distance);
            end
            default: begin
              push_ray(RADAR, '{base_x, base_y, base_x + 4, base_y, 1'b1});
              push_ray(LIDAR, '{base_x + 4, base_y, base_x, base_y, 1'b1}, 1'b0, distance);
            end
          endcase
          push_query(fine_query_addr(base_x, base_y), distance + int'($urandom_range(8, 0)));
          settle();
        end
      end
    end

    // Queries to the other half of a word at issue distances 1 to 6
    /* verilator unroll_disable */
    for (int distance = 1; distance <= 6; distance++) begin
      base_x  = -64 + 8 * distance;
      base_y  = 40;
      push_ray(LIDAR, point_ray(base_x + 4, base_y, 1'b1));
      push_ray(LIDAR, point_ray(base_x + 5, base_y, 1'b0));
      settle();
      map_cycles(320);
      /* verilator unroll_disable */
      for (int offset = 0; offset < 8; offset++) begin
        push_ray(RADAR, point_ray(base_x, base_y, 1'(offset)));
        push_query(fine_query_addr(base_x + 4, base_y), distance + offset);
        settle();
      end
    end

    // Held queries behind a dense write stream, each followed by a second query
    other_x = 40;
    other_y = 40;
    push_ray(LIDAR, point_ray(other_x, other_y, 1'b1));
    settle();
    map_cycles(320);
    /* verilator unroll_disable */
    for (int offset = 0; offset < 12; offset++) begin
      base_x = 8 * (offset % 6);
      base_y = -20 - 4 * (offset / 6);
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i++) begin
        push_ray(RADAR, '{base_x, base_y, base_x + 4, base_y, 1'(i % 2)});
        push_ray(LIDAR, '{base_x + 4, base_y, base_x, base_y, 1'(i % 3 == 0)});
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 24; i++)
        push_query((i % 2 == 0) ? fine_query_addr(base_x, base_y) : fine_query_addr(other_x, other_y),
                   (i == 0) ? 20 + offset : (i % 2) ? 0 : (i * 7 + offset) % 11);
      settle();
    end

    // Held queries to cells of one sensor each, two holds per cell in turn
    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++) begin
      base_x = ((round % 4 < 2) ? 13 : 15) + round / 4;
      base_y = 30 + round / 4;
      /* verilator unroll_disable */
      for (int gap = 0; gap < 12; gap++) begin
        push_ray((round % 4 < 2) ? RADAR : LIDAR, point_ray(base_x, base_y, 1'(gap % 2)));
        push_query(fine_query_addr(base_x, base_y), gap);
        settle();
      end
    end
    held = 0;
    /* verilator unroll_disable */
    for (int i = 7; i < 16; i++)
      held += latency_hist[i];

    wait_quiet();
    check_map(1'b0);
    check_registers();
    summary($sformatf("cases=%0d latency6=%0d latency7=%0d latency8plus=%0d", case_index, latency_hist[6],
                      latency_hist[7], held - latency_hist[7]));
  endtask

  // --------------------------------------------------------------------------
  // combine: saturation, flips and corner-case table words
  // --------------------------------------------------------------------------
  task automatic run_combine();
    int x;
    int y;
    int target;
    watchdog_ns = 1.2e6;
    settle_cycles = 300;
    power_on();
    load_tables(PROFILE_COMBINE, 0, 72);
    set_ctrl(2'b11);

    // Free evidence to saturation, then hits flip the cell
    /* verilator unroll_disable */
    for (int sensor = 0; sensor < 2; sensor++) begin
      x = -50 + 10 * sensor;
      y = -50;
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i++)
        push_ray(sensor, point_ray(x, y, 1'b0), 1'b0, int'($urandom_range(2, 0)));
      wait_quiet();
      push_query(fine_query_addr(x, y), 0, 1'b1);
      push_query(coarse_query_addr((x >>> 2) & 63, (y >>> 2) & 63), 0, 1'b1);
      drain_queries();
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++) begin
        push_ray(sensor, point_ray(x, y, 1'b1));
        wait_quiet();
        push_query(fine_query_addr(x, y), 0, 1'b1);
        drain_queries();
      end
      settle();
    end

    // Each corner-case word against unknown, free, occupied and mixed cells
    target = 0;
    /* verilator unroll_disable */
    for (int bin = 4; bin <= 64; bin += 4) begin
      /* verilator unroll_disable */
      for (int start = 0; start < 4; start++) begin
        /* verilator unroll_disable */
        for (int sensor = 0; sensor < 2; sensor++) begin
          x = -40 + bin;
          y = -60 + 8 * start + 4 * sensor + ((bin / 4) % 2) * 64;
          if (y > 63)
            y -= 128;
          case (start)
            1: for (int i = 0; i < 10; i++) push_ray(sensor, point_ray(x, y, 1'b0));
            2: for (int i = 0; i < 6; i++) push_ray(sensor, point_ray(x, y, 1'b1));
            3: for (int i = 0; i < 4; i++) push_ray(sensor, point_ray(x, y, 1'(i % 2)));
            default: ;
          endcase
          push_ray(sensor, '{x - bin, y, x, y, 1'b1});
          push_ray(sensor, '{x - bin, y, x, y, 1'b1});
          target++;
        end
      end
      settle();
    end

    // Vacuous and total-conflict words on saturated cells of both sensors
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      x = 30 + i;
      y = 50;
      /* verilator unroll_disable */
      for (int j = 0; j < 10; j++)
        push_ray(i % 2, point_ray(x, y, 1'(i / 2 % 2)));
      push_ray(i % 2, '{x - 12, y, x, y, 1'b1});
      push_ray(i % 2, '{x - 16, y, x, y, 1'b1});
      push_ray(i % 2, '{x - 20, y, x, y, 1'b1});
      push_ray(1 - i % 2, '{x - 20, y, x, y, 1'b1});
    end
    settle();

    // Near-total conflict on saturated cells of every tile, so that the
    // normalizer falls to 1,020 to 4,032 and its leading one to bits 9 to 11,
    // which other words seldom reach. A lone update takes lane 0.
    /* verilator unroll_disable */
    for (int mass = 243; mass <= 255; mass++) begin
      wait_quiet();
      write_okay(table_addr(RADAR, 0), pack_word(230, 0, 0, mass), "radar bin 0");
      write_okay(table_addr(LIDAR, 0), pack_word(mass, 0, 0, 230), "lidar bin 0");
      /* verilator unroll_disable */
      for (int sensor = 0; sensor < 2; sensor++) begin
        /* verilator unroll_disable */
        for (int tile = 0; tile < 4; tile++) begin
          x = -52 + 8 * (mass - 243) + tile % 2;
          y = 40 + 4 * sensor + tile / 2;
          push_ray(sensor, point_ray(x, y, 1'(sensor)));
          push_ray(sensor, point_ray(x, y, 1'(sensor)));
          push_ray(sensor, point_ray(x, y, 1'(1 - sensor)));
        end
        settle();
      end
    end

    wait_quiet();
    check_map(1'b1);
    check_registers();
    summary($sformatf("targets=%0d", target));
  endtask

  // --------------------------------------------------------------------------
  // backpressure: response stalls, valid gaps, queries on one bank
  // --------------------------------------------------------------------------
  task automatic run_backpressure();
    real    rate;
    longint start_cycle;
    bit     saw_full;
    watchdog_ns = 1.2e6;
    power_on();
    load_tables(PROFILE_SENSOR, 0, 127);
    set_ctrl(2'b11);

    feed_on        = 1'b1;
    feed_gap_max   = 5;
    query_feed_on  = 1'b1;
    query_feed_gap = 0;
    rsp_mode = 1;
    map_cycles(700);
    rsp_mode = 2;
    map_cycles(700);

    // Long stalls fill the response queue
    rsp_mode = 3;
    saw_full = 1'b0;
    start_cycle = map_cycle;
    while (map_cycle - start_cycle < 1200) begin
      @(posedge clk_map);
      if (outstanding.size() >= 4 && !s_query_rsp_ready && !s_query_req_ready)
        saw_full = 1'b1;
    end
    if (!saw_full)
      fail("query_req_ready never fell while responses were stalled");
    rsp_mode = 0;

    // Back-to-back queries on one bank of one tile pair during streaming and a scroll
    query_feed_on = 1'b0;
    feed_gap_max  = 0;
    while (query_queue.size() > 0 || query_presenting)
      @(posedge clk_map);
    /* verilator unroll_disable */
    for (int i = 0; i < 1500; i++)
      push_query({1'b0, 2'b00, 5'($urandom), 2'b00, 5'($urandom), 1'b0});
    push_ego(64, 0, 300);
    measure_rate(2500, rate);
    if (rate < 1.0)
      fail($sformatf("update rate %0.3f per cycle under back-to-back queries on one bank", rate));
    while (query_queue.size() > 0 || query_presenting)
      @(posedge clk_map);

    wait_quiet();
    check_map(1'b0);
    check_registers();
    summary($sformatf("one_bank_rate=%0.3f", rate));
  endtask

  // --------------------------------------------------------------------------
  // ahb: every register, ERROR cases back to back, tables under traffic
  // --------------------------------------------------------------------------
  typedef struct {
    int        id;
    bit        expect_error;
    bit        check_data;
    bit [31:0] expect_data;
    string     what;
  } expected_t;

  expected_t expected_list [$];

  function automatic void expect_push(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size, bit expect_error,
                                      bit check_data, bit [31:0] expect_data, string what, bit [1:0] trans = NONSEQ);
    expected_t entry;
    entry.id           = ahb_push(write, addr, wdata, size, trans);
    entry.expect_error = expect_error;
    entry.check_data   = check_data;
    entry.expect_data  = expect_data;
    entry.what         = what;
    expected_list.push_back(entry);
  endfunction

  task automatic do_expect_drain();
    foreach (expected_list[i]) begin
      ahb_wait(expected_list[i].id);
      if (ahb_lost.exists(expected_list[i].id))
        fail($sformatf("%s abandoned", expected_list[i].what));
      else if (ahb_error[expected_list[i].id] != expected_list[i].expect_error)
        fail($sformatf("%s ended with %s, expected %s", expected_list[i].what, ahb_error[expected_list[i].id] ? "ERROR" : "OKAY",
                       expected_list[i].expect_error ? "ERROR" : "OKAY"));
      else if (expected_list[i].check_data && ahb_data[expected_list[i].id] !== expected_list[i].expect_data)
        fail($sformatf("%s read %08h, expected %08h", expected_list[i].what, ahb_data[expected_list[i].id], expected_list[i].expect_data));
    end
    expected_list.delete();
  endtask

  task automatic error_sequence(bit cancel);
    bit [31:0] word;
    cancel_after_error = cancel;
    word = $urandom;
    expect_push(0, REG_ID,          0,        3'd2, 0, 1, ID_VALUE,     "ID read");
    expect_push(0, REG_ID,          0,        3'd0, 1, 0, 0,            "byte read of ID");
    expect_push(1, REG_CTRL,        32'h2,    3'd2, 0, 0, 0,            "CTRL write");
    expect_push(1, REG_CTRL,        32'h1,    3'd1, 1, 0, 0,            "halfword write of CTRL");
    expect_push(0, REG_CTRL,        0,        3'd2, 0, 1, 32'h2,        "CTRL read after a refused write");
    expect_push(0, 12'h006,         0,        3'd2, 1, 0, 0,            "misaligned read");
    expect_push(0, 12'h01C,         0,        3'd2, 1, 0, 0,            "read of unmapped 01C");
    expect_push(1, REG_ID,          $urandom, 3'd2, 1, 0, 0,            "write of ID");
    expect_push(1, REG_STATUS,      $urandom, 3'd2, 1, 0, 0,            "write of STATUS");
    expect_push(0, REG_STATUS,      0,        3'd2, 0, 1, 32'h3,        "STATUS read");
    expect_push(1, REG_ORIGIN,      $urandom, 3'd2, 1, 0, 0,            "write of ORIGIN");
    expect_push(1, REG_RADAR_SCANS, $urandom, 3'd2, 1, 0, 0,            "write of RADAR_SCANS");
    expect_push(1, REG_LIDAR_SCANS, $urandom, 3'd2, 1, 0, 0,            "write of LIDAR_SCANS");
    expect_push(1, REG_UPDATES,     $urandom, 3'd2, 1, 0, 0,            "write of UPDATES");
    expect_push(0, 12'h3FC,         0,        3'd2, 1, 0, 0,            "read of unmapped 3FC");
    expect_push(0, 12'hC00,         0,        3'd2, 1, 0, 0,            "read of unmapped C00");
    expect_push(1, 12'hFFC,         $urandom, 3'd2, 1, 0, 0,            "write of unmapped FFC");
    expect_push(0, REG_CTRL,        0,        3'd3, 1, 0, 0,            "doubleword read of CTRL");
    expect_push(1, 12'h4F0,         word,     3'd2, 0, 0, 0,            "radar table write");
    expect_push(1, 12'h4F0,         ~word,    3'd0, 1, 0, 0,            "byte write of a table word");
    expect_push(1, 12'h4F2,         ~word,    3'd2, 1, 0, 0,            "misaligned table write");
    expect_push(0, 12'h4F0,         0,        3'd2, 0, 1, word,         "radar table read");
    expect_push(0, 12'h8F0,         0,        3'd2, 0, 0, 0,            "lidar table read");
    expect_push(1, REG_CTRL,        32'h3,    3'd2, 0, 0, 0,            "CTRL write");
    expect_push(0, REG_ORIGIN,      0,        3'd1, 1, 0, 0,            "halfword read of ORIGIN");
    expect_push(0, REG_ORIGIN,      0,        3'd2, 0, 0, 0,            "ORIGIN read");
    expect_push(0, REG_ID,          0,        3'd2, 0, 1, ID_VALUE,     "ID read");
    expect_drain();
    cancel_after_error = 1'b0;
  endtask

  task automatic run_ahb();
    bit [31:0] words [16];
    bit [31:0] status;
    int        ids [$];
    watchdog_ns = 1.0e6;
    power_on();

    // Registers one at a time
    read_expect(REG_ID, ID_VALUE, "ID");
    read_expect(REG_CTRL, 32'h0, "CTRL");
    read_expect(REG_STATUS, 32'h3, "STATUS");
    read_expect(REG_ORIGIN, 32'h0, "ORIGIN");
    read_expect(REG_RADAR_SCANS, 32'h0, "RADAR_SCANS");
    read_expect(REG_LIDAR_SCANS, 32'h0, "LIDAR_SCANS");
    read_expect(REG_UPDATES, 32'h0, "UPDATES");
    write_okay(REG_CTRL, 32'hFFFF_FFFF, "CTRL");
    read_expect(REG_CTRL, 32'h3, "CTRL with reserved bits written");
    write_okay(REG_CTRL, 32'h0000_0001, "CTRL");
    read_expect(REG_CTRL, 32'h1, "CTRL");
    write_okay(REG_CTRL, 32'hFFFF_FFFE, "CTRL");
    read_expect(REG_CTRL, 32'h2, "CTRL");
    write_okay(REG_CTRL, 32'h0, "CTRL");

    // ERROR cases back to back with OKAY transfers, then with the next transfer cancelled
    /* verilator unroll_disable */
    for (int cancel = 0; cancel < 2; cancel++)
      error_sequence(1'(cancel));

    // IDLE and BUSY transfers, other slaves, SEQ bursts
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      words[i] = $urandom;
    void'(ahb_push(1'b0, REG_ID, '0, 3'd2, IDLE));
    void'(ahb_push(1'b1, 12'h000, $urandom, 3'd2, NONSEQ, 1'b0));
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      ids.push_back(ahb_push(1'b1, 12'h500 + 12'(4 * i), words[i], 3'd2, (i == 0) ? NONSEQ : SEQ));
      if (i == 3)
        void'(ahb_push(1'b1, 12'h500 + 12'(4 * i), $urandom, 3'd2, BUSY));
    end
    void'(ahb_push(1'b0, REG_CTRL, '0, 3'd2, NONSEQ, 1'b0));
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      ids.push_back(ahb_push(1'b0, 12'h500 + 12'(4 * i), '0, 3'd2, (i == 0) ? NONSEQ : SEQ));
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (ahb_error[ids[i]])
        fail($sformatf("burst beat %0d ended with ERROR", i));
      if (i >= 8 && ahb_data[ids[i]] !== words[i - 8])
        fail($sformatf("burst read beat %0d reads %08h, expected %08h", i - 8, ahb_data[ids[i]], words[i - 8]));
    end
    ids.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      void'(ahb_push(1'b0, 12'($urandom), '0, 3'd2, NONSEQ, 1'b0, int'($urandom_range(1, 0))));
      expect_push(0, REG_ID, 0, 3'd2, 0, 1, ID_VALUE, "ID read between other slaves");
    end
    expect_drain();

    // Table loads and reads while both walkers run
    load_tables(PROFILE_SENSOR, 0, 80);
    set_ctrl(2'b11);
    lidar_steps_min = 30;
    lidar_steps_max = 44;
    radar_steps_min = 30;
    radar_steps_max = 44;
    feed_on = 1'b1;
    query_feed_on = 1'b1;
    map_cycles(100);
    load_tables(PROFILE_RANDOM, 128, 255);
    check_tables(128, 255);
    load_tables(PROFILE_SENSOR, 0, 80);
    check_tables(0, 80);
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++)
      expect_push(0, (i % 2) ? REG_RADAR_SCANS : REG_UPDATES, 0, 3'd2, 0, 0, 0, "counter read under traffic");
    expect_drain();
    wait_quiet();
    check_registers();

    // Map domain not ready
    fork
      pulse_map_reset(MIN_RESET_NS);
    join_none
    bus_cycles(2);
    expect_push(0, 12'h500, 0, 3'd2, 1, 0, 0, "table read in map reset");
    expect_push(1, 12'h504, $urandom, 3'd2, 1, 0, 0, "table write in map reset");
    expect_push(0, REG_ID, 0, 3'd2, 0, 1, ID_VALUE, "ID read in map reset");
    expect_push(0, REG_CTRL, 0, 3'd2, 0, 1, 32'h3, "CTRL read in map reset");
    expect_push(0, REG_UPDATES, 0, 3'd2, 1, 0, 0, "UPDATES read in map reset");
    expect_drain();
    bus_cycles(12);
    read_status(status);
    if (status[0])
      fail("STATUS map_ready is 1 during the sweep");
    expect_push(0, REG_ORIGIN, 0, 3'd2, 1, 0, 0, "ORIGIN read in the sweep");
    expect_push(1, 12'h508, $urandom, 3'd2, 1, 0, 0, "table write in the sweep");
    expect_push(0, REG_STATUS, 0, 3'd2, 0, 0, 0, "STATUS read in the sweep");
    expect_drain();
    wait_map_ready();
    check_tables(0, 80);
    check_tables(64, 71);
    check_registers();

    // Counters with scan ends
    /* verilator unroll_disable */
    for (int i = 0; i < 10; i++) begin
      push_ray(RADAR, next_radar_ray(), 1'(i % 3 == 2));
      push_ray(LIDAR, next_lidar_ray(), 1'(i % 4 == 1));
      radar_index++;
      lidar_index++;
    end
    wait_quiet();
    check_registers();
    check_map(1'b0);
    summary($sformatf("longest_map_access=%0d longest_transfer=%0d", ahb_longest_map, ahb_longest));
  endtask

  // --------------------------------------------------------------------------
  // reset_map: map_rst_n alone at its minimum length
  // --------------------------------------------------------------------------
  // The first transfer on every port lands on the first ready edge, because each
  // driver keeps its valid high through the reset and the sweep.
  task automatic map_reset_round(int round);
    int id_origin;
    int id_id;
    bit [31:0] status;

    feed_on       = 1'b1;
    query_feed_on = 1'b1;
    map_cycles(int'($urandom_range(700, 200)));
    if (round == 1) begin
      push_ego(3 * 64, -64);
      while (!model.scroll_pending)
        @(posedge clk_map);
      map_cycles(int'($urandom_range(30, 10)));
    end
    push_ego(100, -40);
    #($urandom_range(8000, 0) / 1000.0);

    fork
      pulse_map_reset(MIN_RESET_NS + $urandom_range(3000, 0) / 1000.0);
    join_none
    bus_cycles(2);
    expect_push(0, REG_ORIGIN, 0, 3'd2, 1, 0, 0, "ORIGIN read in map reset");
    expect_push(0, REG_CTRL, 0, 3'd2, 0, 1, 32'h3, "CTRL read in map reset");
    expect_push(0, 12'h404, 0, 3'd2, 1, 0, 0, "table read in map reset");
    @(posedge map_rst_n);
    id_origin = ahb_push(1'b0, REG_ORIGIN, '0);
    id_id     = ahb_push(1'b0, REG_ID, '0);
    expect_drain();
    ahb_wait(id_origin);
    ahb_wait(id_id);
    if (!ahb_error[id_origin])
      fail("ORIGIN read in the first cycle after map_rst_n rose ended with OKAY during the sweep");
    if (ahb_error[id_id] || ahb_data[id_id] !== ID_VALUE)
      fail("ID read in the first cycle after map_rst_n rose failed");

    // A second reset in the middle of the sweep for the last round
    if (round == 2) begin
      map_cycles(200);
      fork
        pulse_map_reset(MIN_RESET_NS);
      join_none
      map_cycles(40);
    end

    bus_cycles(10);
    read_status(status);
    if (status[0])
      fail("STATUS map_ready is 1 during the sweep");
    wait_map_ready();
    read_expect(REG_CTRL, 32'h3, "CTRL after map reset");
    map_cycles(40);
    if (beats_accepted[RADAR] == 0 || beats_accepted[LIDAR] == 0)
      fail("no beat accepted after the map reset");
  endtask

  task automatic run_reset_map();
    int touched;
    watchdog_ns = 1.5e6;
    power_on();
    load_tables(PROFILE_SENSOR, 0, 127);
    set_ctrl(2'b11);
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++)
      map_reset_round(round);
    wait_quiet();
    check_tables(0, 127);
    check_registers();
    check_map(1'b1);
    summary($sformatf("sweep_cycles=%0d", map_ready_cycle));
  endtask

  // --------------------------------------------------------------------------
  // reset_ahb: hresetn alone, swept over a table transfer
  // --------------------------------------------------------------------------
  task automatic bus_reset_pulse();
    hresetn = 1'b0;
    #(MIN_RESET_NS);
    release_bus_reset();
  endtask

  // Word must hold its old or new value and keep it
  task automatic do_resolve_table_word(int sensor, int bin, bit [31:0] old_word, bit [31:0] new_word, string what);
    bit [31:0] data;
    bit        error;
    ahb_read(table_addr(sensor, bin), data, error);
    if (error)
      fail($sformatf("%s: table read ended with ERROR", what));
    if (data !== old_word && data !== new_word)
      fail($sformatf("%s: table %0d word %0d reads %08h, neither old %08h nor new %08h", what, sensor, bin, data, old_word, new_word));
    model.write_table(sensor, bin, data);
    bus_cycles(60);
    ahb_read(table_addr(sensor, bin), data, error);
    if (error || data !== model.sensor_table[sensor][bin])
      fail($sformatf("%s: table %0d word %0d changed to %08h after the reset", what, sensor, bin, data));
  endtask

  task automatic run_reset_ahb();
    int        id;
    int        first_id;
    int        sensor;
    int        bin;
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit [31:0] data;
    bit        error;
    watchdog_ns = 1.5e6;
    power_on();
    load_tables(PROFILE_SENSOR, 0, 255);
    set_ctrl(2'b11);
    lidar_steps_min = 30;
    lidar_steps_max = 44;
    radar_steps_min = 30;
    radar_steps_max = 44;
    feed_on       = 1'b1;
    query_feed_on = 1'b1;

    // Mid-traffic, with CTRL read in the first cycle after release
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      map_cycles(int'($urandom_range(400, 100)));
      #($urandom_range(9000, 0) / 1000.0);
      hresetn = 1'b0;
      #(MIN_RESET_NS);
      first_id = ahb_push(1'b0, REG_CTRL, '0);
      release_bus_reset();
      ahb_wait(first_id);
      if (ahb_lost.exists(first_id) || ahb_error[first_id] || ahb_data[first_id] !== 32'h0)
        fail("CTRL read in the first cycle after hresetn release did not return 0");
      map_cycles(30);
      if (s_radar_tready || s_lidar_tready)
        fail("a stream is ready after hresetn while CTRL is 0");
      first_id = ahb_push(1'b1, REG_CTRL, 32'h3);
      ahb_wait(first_id);
      read_expect(REG_CTRL, 32'h3, "CTRL after re-enable");
    end

    // Assertion swept over every cycle of a table write and a table read
    /* verilator unroll_disable */
    for (int offset = 0; offset < 22; offset++) begin
      /* verilator unroll_disable */
      for (int kind = 0; kind < 2; kind++) begin
        sensor   = (offset + kind) % 2;
        bin      = 150 + offset;
        old_word = model.sensor_table[sensor][bin];
        new_word = $urandom;
        id = ahb_push(kind == 0, table_addr(sensor, bin), new_word);
        while (!(data_active && data_request.id == id) && !ahb_finished.exists(id))
          @(posedge hclk);
        /* verilator unroll_disable */
        repeat (offset / 2)
          @(posedge hclk);
        #((offset % 2) ? 6.5 : 1.0);
        hresetn = 1'b0;
        #(MIN_RESET_NS);
        case (offset % 3)
          0:       first_id = ahb_push(1'b0, REG_ID, '0);
          1:       first_id = ahb_push(1'b1, REG_CTRL, 32'h3);
          default: first_id = ahb_push(1'b0, table_addr(1 - sensor, bin + 1), '0);
        endcase
        release_bus_reset();
        ahb_wait(first_id);
        if (ahb_lost.exists(first_id) || ahb_error[first_id])
          fail($sformatf("transfer in the first cycle after hresetn release (offset %0d) was lost or refused", offset));
        if (offset % 3 == 0 && ahb_data[first_id] !== ID_VALUE)
          fail("ID read in the first cycle after hresetn release returned a wrong value");
        if (offset % 3 == 2 && ahb_data[first_id] !== model.sensor_table[1 - sensor][bin + 1])
          fail("table read in the first cycle after hresetn release returned a wrong value");
        if (offset % 3 != 1)
          set_ctrl(2'b11);
        read_expect(REG_CTRL, 32'h3, "CTRL written after hresetn");
        if (kind == 0)
          resolve_table_word(sensor, bin, old_word, new_word, $sformatf("write interrupted at offset %0d", offset));
        else
          resolve_table_word(sensor, bin, old_word, old_word, $sformatf("read interrupted at offset %0d", offset));
      end
    end

    wait_quiet();
    check_tables(0, 255);
    check_registers();
    check_map(1'b0);
    summary("");
  endtask

  // --------------------------------------------------------------------------
  // reset_both: both resets from a random state, and map_rst_n across a transfer
  // --------------------------------------------------------------------------
  task automatic run_reset_both();
    int        id;
    int        sensor;
    int        bin;
    bit [31:0] old_word;
    bit [31:0] new_word;
    real       assert_time;
    watchdog_ns = 1.6e6;
    power_on();
    load_tables(PROFILE_SENSOR, 0, 255);
    set_ctrl(2'b11);

    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      feed_on       = 1'b1;
      query_feed_on = 1'b1;
      feed_gap_max  = int'($urandom_range(4, 0));
      rsp_mode      = int'($urandom_range(2, 0));
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++)
        push_ego(int'($urandom_range(300, 0)) - 150, int'($urandom_range(300, 0)) - 150, int'($urandom_range(200, 0)));
      map_cycles(int'($urandom_range(900, 200)));
      #($urandom_range(9000, 0) / 1000.0);
      fork
        pulse_map_reset(MIN_RESET_NS + $urandom_range(2000, 0) / 1000.0);
        bus_reset_pulse();
      join
      feed_on       = 1'b0;
      query_feed_on = 1'b0;
      rsp_mode      = 0;
      ego_queue.delete();
      wait_map_ready();
      read_expect(REG_CTRL, 32'h0, "CTRL after both resets");
      read_expect(REG_ORIGIN, 32'h0, "ORIGIN after both resets");
      read_expect(REG_UPDATES, model.update_count, "UPDATES after both resets");
      read_expect(REG_RADAR_SCANS, model.radar_scans, "RADAR_SCANS after both resets");
      check_tables(0, 40);
      set_ctrl(2'b11);
    end
    feed_on = 1'b1;
    map_cycles(300);
    wait_quiet();
    check_map(1'b1);

    // map_rst_n swept over every cycle of a map-domain transfer
    /* verilator unroll_disable */
    for (int offset = 0; offset < 24; offset++) begin
      sensor   = offset % 2;
      bin      = 100 + offset;
      old_word = model.sensor_table[sensor][bin];
      new_word = $urandom;
      case (offset % 3)
        0:       id = ahb_push(1'b1, table_addr(sensor, bin), new_word);
        1:       id = ahb_push(1'b0, table_addr(sensor, bin), '0);
        default: id = ahb_push(1'b0, REG_ORIGIN, '0);
      endcase
      while (!(data_active && data_request.id == id) && !ahb_finished.exists(id))
        @(posedge hclk);
      /* verilator unroll_disable */
      repeat (offset / 2)
        @(posedge hclk);
      #((offset % 2) ? 6.5 : 1.0);
      assert_time = $realtime;
      fork
        pulse_map_reset(MIN_RESET_NS);
      join_none
      ahb_wait(id);
      if (ahb_lost.exists(id))
        fail("transfer lost across map_rst_n");
      if (!ahb_error[id] && ahb_end[id] - assert_time > 3.0 * BUS_PERIOD)
        fail($sformatf("transfer in progress when map_rst_n fell ended with OKAY %0.1f ns later (offset %0d)",
                       ahb_end[id] - assert_time, offset));
      if (!ahb_error[id] && offset % 3 == 1 && ahb_data[id] !== old_word)
        fail($sformatf("table read across map_rst_n returned %08h, expected %08h", ahb_data[id], old_word));
      read_expect(REG_ID, ID_VALUE, "ID after map reset in a transfer");
      read_expect(REG_CTRL, 32'h3, "CTRL after map reset in a transfer");
      wait_map_ready();
      if (offset % 3 == 0)
        resolve_table_word(sensor, bin, old_word, new_word, $sformatf("write with map_rst_n at offset %0d", offset));
    end

    check_tables(0, 255);
    check_registers();
    summary("");
  endtask

  // --------------------------------------------------------------------------
  // mixed: random rays anywhere, scrolls, enables, queries and bus traffic
  // --------------------------------------------------------------------------
  task automatic run_mixed();
    ray_t ray;
    int   choice;
    bit [31:0] status;
    watchdog_ns = 1.6e6;
    power_on();
    load_tables(PROFILE_RANDOM, 0, 255);
    set_ctrl(2'b11);
    query_feed_on  = 1'b1;
    query_feed_gap = 6;
    rsp_mode       = 2;

    /* verilator unroll_disable */
    for (int step = 0; step < 900; step++) begin
      choice = int'($urandom_range(99, 0));
      if (choice < 70) begin
        ray.start_x = int'($urandom_range(160, 0)) - 80;
        ray.start_y = int'($urandom_range(160, 0)) - 80;
        if ($urandom_range(3, 0) == 0) begin
          ray.end_x = int'($urandom_range(4095, 0)) - 2048;
          ray.end_y = int'($urandom_range(4095, 0)) - 2048;
        end else begin
          ray.end_x = ray.start_x + int'($urandom_range(40, 0)) - 20;
          ray.end_y = ray.start_y + int'($urandom_range(40, 0)) - 20;
        end
        ray.hit = 1'($urandom);
        push_ray(int'($urandom_range(1, 0)), ray, 1'($urandom_range(9, 0) == 0), int'($urandom_range(3, 0)));
      end else if (choice < 76) begin
        push_ego(int'($urandom_range(400, 0)) - 200, int'($urandom_range(400, 0)) - 200, int'($urandom_range(20, 0)));
      end else if (choice < 78) begin
        push_ego_fraction(int'($urandom_range(20, 0)));
      end else if (choice < 80) begin
        void'(ahb_push(1'b0, (choice % 2) ? REG_STATUS : REG_UPDATES, '0));
      end else if (choice < 81) begin
        rsp_mode = int'($urandom_range(3, 0));
      end
      map_cycles(int'($urandom_range(12, 1)));
      if (step % 300 == 299) begin
        wait_quiet();
        check_registers();
        query_feed_on = 1'b1;
      end
    end
    rsp_mode = 0;
    wait_quiet();
    check_map(1'b1);
    check_registers();
    summary("");
  endtask

  // --------------------------------------------------------------------------
  // coarse_wrap: the origin across world 0x7FFF/0x8000 on both axes
  // --------------------------------------------------------------------------
  // At that line the coarse coordinate goes from 8191 to -8192, which is the
  // next coarse cell modulo 2^14. After each case every coarse word is checked
  // against values worked out here from the table and the coarse walk, and a
  // cell that the case leaves alone also against its previous read.
  task automatic run_coarse_wrap();
    bit [31:0] words [2][256];
    bit [7:0]  expected [COARSE_CELLS];
    bit [7:0]  previous [COARSE_CELLS];
    int        writer [COARSE_CELLS];
    bit [31:0] responses [$];
    ray_t      rays [$];
    int        ray_sensor [$];
    int        ids [$];
    string     case_names [5];
    bit [15:0] origin;
    int        corner;
    int        coarse_world;
    int        coarse_store;
    int        old_world;
    int        move;
    int        c0;
    int        r0;
    int        c1;
    int        r1;
    int        dc;
    int        dr;
    int        steps;
    int        slope;
    int        rstep;
    int        major;
    int        minor;
    bit        major_x;
    int        wc;
    int        wr;
    int        index;
    int        bin;
    int        vx;
    int        vy;
    int        sensor;
    int        mismatches;
    int        checked;
    int        lit_x [$];
    int        lit_y [$];
    bit [7:0]  lit_value [$];
    string     lit_what [$];
    bit        use_hit;
    bit [7:0]  value;
    string     where;
    string     why;
    string     first;

    watchdog_ns = $realtime + 2.0e6;
    case_names = '{"case A rows", "case A columns", "case B", "case C", "case D"};
    if (test_name == "coarse_wrap") begin
      power_on();
    end else begin
      wait_quiet();
      pulse_map_reset(MIN_RESET_NS);
      wait_map_ready();
    end

    // Masses of 16 to 120 in every field, so that every coarse mass (>> 4) is
    // 1 to 7, no coarse update is vacuous and pass masses sum to at most 14.
    // Coarse step j of an axis ray reads bin 4j: pass free 3..7 and occupied
    // 1..3 change with every step, hit free 1..2 and occupied 5..7.
    /* verilator unroll_disable */
    for (int bin_index = 0; bin_index < 256; bin_index++) begin
      /* verilator unroll_disable */
      for (int table_sensor = 0; table_sensor < 2; table_sensor++) begin
        words[table_sensor][bin_index] =
          pack_word(16 * (3 + (bin_index / 4 + table_sensor) % 5) + bin_index % 9,
                    16 * (1 + (2 * (bin_index / 4) + table_sensor) % 3) + (5 * bin_index) % 9,
                    16 * (1 + (bin_index / 4 + table_sensor) % 2) + (7 * bin_index) % 9,
                    16 * (5 + (bin_index / 4 + 2 * table_sensor) % 3) + (2 * bin_index) % 9);
        ids.push_back(ahb_push(1'b1, table_addr(table_sensor, bin_index), words[table_sensor][bin_index]));
      end
    end
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (ahb_error[ids[i]])
        fail($sformatf("table write %0d of the coarse_wrap load ended with ERROR", i));
    end
    set_ctrl(2'b11);

    // 64 moves of -512 cells take the origin from 0 to 0x8000, then +20 cells
    // to 0x8014: the line 0x7FFF/0x8000 lies between cells -21 and -20 of the
    // window on each axis, between coarse cells -6 and -5, and the coarse
    // origin is 0x8014 >>> 2 = -8187.
    /* verilator unroll_disable */
    for (int i = 0; i < 65; i++) begin
      if (i < 64)
        push_ego(-32768, -32768);
      else
        push_ego(20 * 64, 20 * 64);
      while (ego_queue.size() > 0 || ego_presenting || model.scroll_pending)
        @(posedge clk_map);
      if (i == 63)
        read_expect(REG_ORIGIN, 32'h8000_8000, "ORIGIN after 64 moves of -512 cells");
    end
    read_expect(REG_ORIGIN, 32'h8014_8014, "ORIGIN after the move of +20 cells");
    origin = 16'h8014;
    foreach (expected[i]) begin
      expected[i] = 8'h00;
      previous[i] = 8'h00;
      writer[i]   = -1;
    end

    checked = 0;
    /* verilator unroll_disable */
    for (int step = 0; step < 5; step++) begin
      corner       = int'(origin[1:0]);
      coarse_world = int'($signed(origin)) >>> 2;
      coarse_store = coarse_world & 63;
      rays.delete();
      ray_sensor.delete();
      lit_x.delete();
      lit_y.delete();
      lit_value.delete();
      lit_what.delete();
      case (step)
        // Radar east from the first column on even rows, lidar west from the
        // last column on odd rows, all ending far outside. Rows -32 to -6 lie
        // beyond the y line and columns -32 to -6 beyond the x line.
        0: begin
          /* verilator unroll_disable */
          for (int r = -32; r < 32; r++) begin
            vy = 4 * r + (r & 3);
            if ((r & 1) == 0) begin
              rays.push_back('{-128 + (r & 3), vy, 1000, vy, (r & 2) != 0});
              ray_sensor.push_back(RADAR);
            end else begin
              rays.push_back('{127 - (r & 3), vy, -1000, vy, (r & 2) != 0});
              ray_sensor.push_back(LIDAR);
            end
          end
          // Coarse (0, 37) is window (-5, -32), step 27 of the radar ray of row
          // -32: bin 108, pass_free 80 >> 4 = 5, pass_occ 16 >> 4 = 1.
          lit_x.push_back(0);
          lit_y.push_back(37);
          lit_value.push_back(8'h15);
          lit_what.push_back("step 27 of the row ray from the first column of row -32, beyond the y line");
        end
        // Radar north from the first row on even columns, lidar south from
        // the last row on odd columns
        1: begin
          /* verilator unroll_disable */
          for (int c = -32; c < 32; c++) begin
            vx = 4 * c + (c & 3);
            if ((c & 1) == 0) begin
              rays.push_back('{vx, -128 + (c & 3), vx, 1000, (c & 2) != 0});
              ray_sensor.push_back(RADAR);
            end else begin
              rays.push_back('{vx, 127 - (c & 3), vx, -1000, (c & 2) != 0});
              ray_sensor.push_back(LIDAR);
            end
          end
        end
        // Coarse rows +2 to -10 of column 0 (radar) and coarse columns +2 to
        // -10 of row +10 (lidar), 12 steps each, the hit on the end cell. The
        // sloped radar beat runs from coarse (-1, 9) to (-20, -14), its fine
        // walk stopping at the fine window's edge.
        2: begin
          rays.push_back('{0, 10, 0, -40, 1'b1});
          ray_sensor.push_back(RADAR);
          rays.push_back('{10, 41, -40, 41, 1'b1});
          ray_sensor.push_back(LIDAR);
          rays.push_back('{-2, 37, -78, -54, 1'b1});
          ray_sensor.push_back(RADAR);
          // Window (0, -10) held 37 (row ray 25, then column ray step 22,
          // bin 88, masses 5 and 3). The radar hit of bin 48 (1, 5) combines
          // to 56. Window (-10, 10) held 27 and takes the lidar hit (2, 7).
          lit_x.push_back(5);
          lit_y.push_back(59);
          lit_value.push_back(8'h56);
          lit_what.push_back("hit cell of the radar beat (0, +10) to (0, -40), window (0, -10)");
          lit_x.push_back(59);
          lit_y.push_back(15);
          lit_value.push_back(8'h55);
          lit_what.push_back("hit cell of the lidar beat (+10, 41) to (-40, 41), window (-10, 10)");
        end
        // -30 cells to 0x7FF6, coarse origin 8189: -8 coarse cells modulo
        // 2^14, so 8 coarse rows and 8 columns enter and the other cells stay
        3: begin
          old_world = coarse_world;
          push_ego(-30 * 64, -30 * 64);
          while (ego_queue.size() > 0 || ego_presenting || model.scroll_pending)
            @(posedge clk_map);
          read_expect(REG_ORIGIN, 32'h7FF6_7FF6, "ORIGIN after the move of -30 cells");
          origin       = 16'h7FF6;
          corner       = int'(origin[1:0]);
          coarse_world = int'($signed(origin)) >>> 2;
          coarse_store = coarse_world & 63;
          move         = int'($signed(14'(coarse_world - old_world)));
          if (move != -8)
            fail($sformatf("bench: coarse move %0d from %0d to %0d, expected -8", move, old_world, coarse_world));
          /* verilator unroll_disable */
          for (int cell_at = 0; cell_at < COARSE_CELLS; cell_at++) begin
            wc = (((cell_at % COARSE_SIZE) - coarse_store + 32) & 63) - 32;
            wr = (((cell_at / COARSE_SIZE) - coarse_store + 32) & 63) - 32;
            if (wc + move < -32 || wc + move > 31 || wr + move < -32 || wr + move > 31) begin
              expected[cell_at] = 8'h00;
              writer[cell_at]   = 3000;
            end
          end
          lit_x.push_back(5);
          lit_y.push_back(59);
          lit_value.push_back(8'h56);
          lit_what.push_back("radar hit cell of case B, kept by the move, now window (8, -2)");
          lit_x.push_back(5);
          lit_y.push_back(30);
          lit_value.push_back(8'h00);
          lit_what.push_back("cell of coarse row 30, which enters the window as row -31");
        end
        // The line now lies between window cells +9 and +10, coarse cells
        // +2 and +3. The sloped lidar beat runs from coarse (14, 14) to (2, -8).
        default: begin
          rays.push_back('{4, -20, 4, 50, 1'b1});
          ray_sensor.push_back(RADAR);
          rays.push_back('{-20, -40, 50, -40, 1'b1});
          ray_sensor.push_back(LIDAR);
          rays.push_back('{55, 56, 7, -33, 1'b1});
          ray_sensor.push_back(LIDAR);
        end
      endcase

      // Coarse walks in window coordinates
      // The range step comes from the fine slope, step j reads bin(j), the
      // masses are shifted right by 4 and the hit lands on the coarse end cell.
      foreach (rays[i]) begin
        push_ray(ray_sensor[i], rays[i]);
        sensor  = ray_sensor[i];
        dc      = rays[i].end_x - rays[i].start_x;
        dr      = rays[i].end_y - rays[i].start_y;
        major_x = abs_of(dc) >= abs_of(dr);
        steps   = major_x ? abs_of(dc) : abs_of(dr);
        slope   = (steps == 0) ? 0 : ((major_x ? dr : dc) * 65536) / steps;
        rstep   = rstep_of(abs_of(slope) >> 12);
        c0      = (corner + rays[i].start_x) >>> 2;
        r0      = (corner + rays[i].start_y) >>> 2;
        c1      = (corner + rays[i].end_x) >>> 2;
        r1      = (corner + rays[i].end_y) >>> 2;
        dc      = c1 - c0;
        dr      = r1 - r0;
        major_x = abs_of(dc) >= abs_of(dr);
        steps   = major_x ? abs_of(dc) : abs_of(dr);
        slope   = (steps == 0) ? 0 : ((major_x ? dr : dc) * 65536) / steps;
        /* verilator unroll_disable */
        for (int j = 0; j <= steps && j < 2 * COARSE_SIZE; j++) begin
          major = (major_x ? c0 : r0) + j * sign_of(major_x ? dc : dr);
          minor = (major_x ? r0 : c0) + ((j * slope + 32768) >>> 16);
          wc    = major_x ? major : minor;
          wr    = major_x ? minor : major;
          if (wc < -32 || wc > 31 || wr < -32 || wr > 31)
            break;
          bin     = (4 * j * rstep) >> 8;
          bin     = (bin > 255) ? 255 : bin;
          use_hit = rays[i].hit && j == steps;
          index   = ((coarse_store + wr) & 63) * COARSE_SIZE + ((coarse_store + wc) & 63);
          if (writer[index] >= 0 && writer[index] / 1000 == step)
            fail($sformatf("bench: two walks of %s meet on coarse cell %0d", case_names[step], index));
          if (use_hit)
            expected[index] = combine_coarse(expected[index], words[sensor][bin][23:20], words[sensor][bin][31:28]);
          else
            expected[index] = combine_coarse(expected[index], words[sensor][bin][7:4], words[sensor][bin][15:12]);
          writer[index] = 1000 * step + j + (use_hit ? 500 : 0);
        end
      end
      wait_quiet();

      // Every coarse word, in storage order
      /* verilator unroll_disable */
      for (int row = 0; row < COARSE_SIZE; row++)
        for (int group = 0; group < COARSE_SIZE / 4; group++)
          push_query(coarse_query_addr(4 * group, row), 0, 1'b1);
      responses.delete();
      while (responses.size() < COARSE_CELLS / 4) begin
        @(posedge clk_map);
        if (map_rst_n && s_query_rsp_valid && s_query_rsp_ready)
          responses.push_back(s_query_rsp_data);
      end

      mismatches = 0;
      first      = "";
      /* verilator unroll_disable */
      for (int cell_at = 0; cell_at < COARSE_CELLS; cell_at++) begin
        value = responses[cell_at / 4][8 * (cell_at % 4) +: 8];
        checked++;
        if (value === expected[cell_at] && (writer[cell_at] >= 0 && writer[cell_at] / 1000 == step || value === previous[cell_at]))
          continue;
        wc    = (((cell_at % COARSE_SIZE) - coarse_store + 32) & 63) - 32;
        wr    = (((cell_at / COARSE_SIZE) - coarse_store + 32) & 63) - 32;
        where = $sformatf("coarse (%0d, %0d), window (%0d, %0d), world coarse (%0d, %0d),", cell_at % COARSE_SIZE,
                          cell_at / COARSE_SIZE, wc, wr, int'($signed(14'(coarse_world + wc))),
                          int'($signed(14'(coarse_world + wr))));
        if (writer[cell_at] >= 0 && writer[cell_at] / 1000 == step)
          why = $sformatf("step %0d of a walk of this case with its %s masses", writer[cell_at] % 500,
                          (writer[cell_at] % 1000 >= 500) ? "hit" : "pass");
        else if (step == 3)
          why = $sformatf("kept by the move, so still %02h", previous[cell_at]);
        else
          why = $sformatf("on no walk of this case, so still %02h", previous[cell_at]);
        mismatches++;
        if (mismatches <= 6)
          $display("MISMATCH coarse_wrap %s: %s reads %02h, expected %02h, %s", case_names[step], where, value,
                   expected[cell_at], why);
        if (mismatches == 1)
          first = $sformatf("%s reads %02h, expected %02h, %s", where, value, expected[cell_at], why);
      end
      // Cells whose values are worked out by hand above
      foreach (lit_x[i]) begin
        value = responses[lit_y[i] * 16 + lit_x[i] / 4][8 * (lit_x[i] % 4) +: 8];
        if (expected[lit_y[i] * COARSE_SIZE + lit_x[i]] != lit_value[i])
          fail($sformatf("bench: coarse_wrap derives %02h for coarse (%0d, %0d), not %02h",
                         expected[lit_y[i] * COARSE_SIZE + lit_x[i]], lit_x[i], lit_y[i], lit_value[i]));
        if (value !== lit_value[i])
          fail($sformatf("coarse_wrap %s: coarse (%0d, %0d), the %s, reads %02h, expected %02h",
                         case_names[step], lit_x[i], lit_y[i], lit_what[i], value, lit_value[i]));
      end

      if (mismatches > 0)
        fail($sformatf("coarse_wrap %s: %0d of %0d coarse cells wrong, first %s", case_names[step], mismatches,
                       COARSE_CELLS, first));
      foreach (previous[i])
        previous[i] = responses[i / 4][8 * (i % 4) +: 8];
    end

    wait_quiet();
    check_map(1'b1);
    check_registers();
    summary($sformatf("coarse_checks=%0d clears=%0d longest_scroll=%0d", checked, model.clear_count, longest_scroll));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    #0.01;
    $display("RUN test=%s seed=%0d period_ns=%0.3f", test_name, seed, map_period);
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "axis":         run_axis();
      "scroll":       run_scroll();
      "hazard":       run_hazard();
      "combine":      run_combine();
      "backpressure": run_backpressure();
      "ahb":          run_ahb();
      "reset_map":    run_reset_map();
      "reset_ahb":    run_reset_ahb();
      "reset_both":   run_reset_both();
      "mixed":        run_mixed();
      "coarse_wrap":  run_coarse_wrap();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Sign-off takes twelve runs at most, so +coarse_wrap runs that test after
    // the one named, from a map reset.
    if (test_name != "coarse_wrap" && $test$plusargs("coarse_wrap"))
      run_coarse_wrap();
    if (model.search_overflow > 0)
      $display("NOTE %0d cell checks skipped, interleave search too large", model.search_overflow);
    finish_pass();
  end

endmodule
