// ============================================================================
// grid_tile_tb.sv : directed testbench of one tile at its ports
// ============================================================================
module grid_tile_tb;

  import grid_model_pkg::combine_fine;
  import tile_cases_pkg::*;

  localparam int LANES = grid_pkg::LANES;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                clk_map   = 1'b0;
  logic                map_rst_n = 1'b0;
  logic [1:0]          scan_out;
  logic [LANES-1:0]    upd_valid;
  logic [LANES-1:0]    upd_ready;
  logic [12*LANES-1:0] upd_cell;
  logic [8*LANES-1:0]  upd_free;
  logic [8*LANES-1:0]  upd_occ;
  logic                clr_valid;
  logic                clr_ready;
  logic                clr_axis;
  logic [6:0]          clr_index;
  logic                qry_valid;
  logic [11:0]         qry_cell;
  logic                rsp_valid;
  logic [15:0]         rsp_data;
  logic                init_done;

  grid_tile dut (
    .clk_map   (clk_map),
    .map_rst_n (map_rst_n),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out),
    .upd_valid (upd_valid),
    .upd_ready (upd_ready),
    .upd_cell  (upd_cell),
    .upd_free  (upd_free),
    .upd_occ   (upd_occ),
    .clr_valid (clr_valid),
    .clr_ready (clr_ready),
    .clr_axis  (clr_axis),
    .clr_index (clr_index),
    .qry_valid (qry_valid),
    .qry_cell  (qry_cell),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .init_done (init_done)
  );

  // ==========================================================================
  // Limits
  // ==========================================================================
  // The sweep writes 512 words in each bank, one per edge. An accepted update
  // is written within SETTLE_EDGES however it queued, and a clear within
  // twice that.
  localparam int SWEEP_EDGES  = 512;
  localparam int QUERY_EDGES  = 4;
  localparam int QUERY_LIMIT  = 24;
  localparam int SETTLE_EDGES = 32;
  localparam int QUIET_EDGES  = 48;
  localparam int QUERY_SLOTS  = 4;
  localparam int RESET_EDGES  = 10;

  // ==========================================================================
  // Run control
  // ==========================================================================
  real    period_ns;
  string  test_name;
  int     seed;
  bit     failed      = 1'b0;
  longint edge_index  = 0;
  real    watchdog_ns = 2.0e6;

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL test=%s seed=%0d edge=%0d time=%0.3f ns: %s", test_name, seed, edge_index, $realtime,
             reason);
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "order";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.47;
    void'($urandom(seed));
  end

  initial begin
    #0.1;
    forever #(period_ns / 2.0) clk_map = ~clk_map;
  end

  always @(posedge clk_map)
    edge_index <= edge_index + 1;

  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
    end
  end

  // ==========================================================================
  // Reference map
  // ==========================================================================
  // Each cell keeps every value it has held since the last reset, with the
  // edge that accepted the update or clear that made it.
  typedef struct {
    longint    edge_index;
    bit [15:0] value;
    bit        clear;
  } event_t;

  bit [15:0] map_now [4096];
  event_t    history [4096][$];
  bit        touched [4096];
  longint    release_edge;
  longint    last_accept;
  longint    last_clear;

  function automatic void forget_map(longint at_edge);
    for (int site = 0; site < 4096; site++) begin
      map_now[site] = '0;
      history[site].delete();
      history[site].push_back('{at_edge, 16'h0000, 1'b1});
    end
  endfunction

  function automatic void apply_update(longint at_edge, bit [11:0] site, bit [7:0] free, bit [7:0] occ);
    map_now[site] = combine_fine(map_now[site], free, occ);
    history[site].push_back('{at_edge, map_now[site], 1'b0});
    touched[site] = 1'b1;
    last_accept   = at_edge;
  endfunction

  function automatic bit in_strip(bit axis, bit [6:0] index, bit [11:0] site);
    return axis ? (site[11:6] == index[6:1]) : (site[5:0] == index[6:1]);
  endfunction

  function automatic void apply_clear(longint at_edge, bit axis, bit [6:0] index);
    for (int site = 0; site < 4096; site++)
      if (in_strip(axis, index, 12'(site))) begin
        map_now[site] = '0;
        history[site].push_back('{at_edge, 16'h0000, 1'b1});
        touched[site] = 1'b1;
      end
    last_accept = at_edge;
    last_clear  = at_edge;
  endfunction

  // ==========================================================================
  // Port queues
  // ==========================================================================
  // An entry is presented from the edge it names until the tile accepts it.
  // An exact entry must be accepted on that very edge.
  typedef struct {
    longint    at_edge;
    bit        exact;
    bit [11:0] site;
    bit [7:0]  free;
    bit [7:0]  occ;
  } update_t;

  typedef struct {
    longint    at_edge;
    bit [11:0] site;
  } query_t;

  typedef struct {
    longint    at_edge;
    bit        axis;
    bit [6:0]  index;
  } clear_t;

  typedef struct {
    longint    at_edge;
    bit [11:0] site;
    bit        quiet;
  } pending_t;

  update_t  lane_queue [LANES][$];
  query_t   query_queue[$];
  clear_t   clear_queue[$];
  pending_t outstanding[$];
  longint   last_query  = -10;
  bit       in_reset    = 1'b1;
  int       responses   = 0;
  int       held        = 0;
  longint   longest     = 0;
  int       accepted    = 0;

  function automatic longint now();
    return edge_index;
  endfunction

  function automatic void push_update(int lane, longint at_edge, bit [11:0] site, bit [7:0] free, bit [7:0] occ,
                                     bit exact = 1'b0);
    lane_queue[lane].push_back('{at_edge, exact, site, free, occ});
  endfunction

  function automatic void push_query(longint at_edge, bit [11:0] site);
    query_queue.push_back('{at_edge, site});
  endfunction

  function automatic void push_clear(longint at_edge, bit axis, bit [6:0] index);
    clear_queue.push_back('{at_edge, axis, index});
  endfunction

  function automatic bit busy();
    bit any;
    any = query_queue.size() > 0 || clear_queue.size() > 0 || outstanding.size() > 0;
    for (int lane = 0; lane < LANES; lane++)
      any |= lane_queue[lane].size() > 0;
    return any;
  endfunction

  function automatic bit [11:0] cell_of(int bank, int word, int half);
    return {5'(word >> 4), 1'(bank >> 1), 4'(word), 1'(half), 1'(bank)};
  endfunction

  // ==========================================================================
  // Edge process
  // ==========================================================================
  // Pins are read and driven on the falling edge. Registered outputs then hold
  // what the last rising edge gave them, and everything driven here is what
  // the next rising edge samples.
  function automatic void check_response(bit [15:0] data);
    pending_t query;
    longint   latency;
    int       first;
    bit       found;
    if (outstanding.size() == 0) begin
      fail($sformatf("response %04h with no query outstanding", data));
      return;
    end
    query   = outstanding.pop_front();
    latency = now() - query.at_edge;
    responses++;
    if (latency > QUERY_EDGES)
      held++;
    if (latency > longest)
      longest = latency;
    if (latency < QUERY_EDGES || latency > QUERY_LIMIT)
      fail($sformatf("query of cell %03h registered at edge %0d answered after %0d edges (%0d to %0d allowed)",
                     query.site, query.at_edge, latency, QUERY_EDGES, QUERY_LIMIT));
    if (query.quiet && latency != QUERY_EDGES)
      fail($sformatf("query of cell %03h with no write in flight answered after %0d edges, not %0d", query.site,
                     latency, QUERY_EDGES));

    // Updates accepted on the query's edge or later never count, and every
    // event at least SETTLE_EDGES old must be in
    first = 0;
    for (int i = 0; i < history[query.site].size(); i++)
      if (history[query.site][i].edge_index <=
          query.at_edge - (history[query.site][i].clear ? 2 * SETTLE_EDGES : SETTLE_EDGES))
        first = i;
    found = 1'b0;
    for (int i = first; i < history[query.site].size(); i++) begin
      if (history[query.site][i].edge_index > query.at_edge ||
          (history[query.site][i].edge_index == query.at_edge && !history[query.site][i].clear))
        break;
      if (history[query.site][i].value == data)
        found = 1'b1;
    end
    if (!found)
      fail($sformatf("query of cell %03h registered at edge %0d read %04h, not a value it held then (now %04h)",
                     query.site, query.at_edge, data, map_now[query.site]));
  endfunction

  always @(negedge clk_map) begin
    longint next_edge;
    next_edge = now() + 1;

    if (in_reset) begin
      upd_valid = '0;
      clr_valid = 1'b0;
      qry_valid = 1'b0;
      if (now() > 0 && (upd_ready != '0 || clr_ready || rsp_valid || init_done))
        fail($sformatf("tile outputs active in reset: upd_ready %b clr_ready %b rsp_valid %b init_done %b",
                       upd_ready, clr_ready, rsp_valid, init_done));
    end else begin
      // Sweep and status
      if (now() < release_edge + SWEEP_EDGES && init_done)
        fail($sformatf("init_done rose %0d edges after reset, before the %0d-word sweep could end",
                       now() - release_edge, SWEEP_EDGES));
      if (now() >= release_edge + SWEEP_EDGES + 8 && !init_done)
        fail($sformatf("init_done still 0 %0d edges after reset", now() - release_edge));
      if (!init_done && (upd_ready != '0 || clr_ready))
        fail("a ready rose before init_done");

      if (rsp_valid)
        check_response(rsp_data);

      // Updates, lane 0 first on one edge
      upd_valid = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        update_t entry;
        if (lane_queue[lane].size() == 0 || lane_queue[lane][0].at_edge > next_edge)
          continue;
        entry = lane_queue[lane][0];
        upd_valid[lane]          = 1'b1;
        upd_cell[12*lane +: 12]  = entry.site;
        upd_free[8*lane +: 8]    = entry.free;
        upd_occ[8*lane +: 8]     = entry.occ;
        if (upd_ready[lane]) begin
          void'(lane_queue[lane].pop_front());
          apply_update(next_edge, entry.site, entry.free, entry.occ);
          accepted++;
        end else if (entry.exact) begin
          fail($sformatf("lane %0d refused an update at edge %0d while both lanes ran at one update per edge",
                         lane, next_edge));
        end
      end

      // Clear, after the updates of its edge
      clr_valid = 1'b0;
      if (clear_queue.size() > 0 && clear_queue[0].at_edge <= next_edge) begin
        clr_valid = 1'b1;
        clr_axis  = clear_queue[0].axis;
        clr_index = clear_queue[0].index;
        if (clr_ready) begin
          apply_clear(next_edge, clear_queue[0].axis, clear_queue[0].index);
          void'(clear_queue.pop_front());
        end
      end

      // Query, at most one in two edges and one per free slot, as the router sends them
      qry_valid = 1'b0;
      if (query_queue.size() > 0 && query_queue[0].at_edge <= next_edge && next_edge - last_query >= 2 &&
          outstanding.size() < QUERY_SLOTS) begin
        qry_valid  = 1'b1;
        qry_cell   = query_queue[0].site;
        outstanding.push_back('{next_edge, query_queue[0].site,
                                next_edge - last_accept > QUIET_EDGES && outstanding.size() == 0 &&
                                next_edge - last_clear > 2 * QUIET_EDGES});
        last_query = next_edge;
        void'(query_queue.pop_front());
      end
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(negedge clk_map);
  endtask

  task automatic settle();
    while (busy())
      @(negedge clk_map);
    cycles(QUIET_EDGES + 2);
  endtask

  // Asynchronous reset of RESET_EDGES cycles, released between edges
  task automatic reset_tile(real offset_ns);
    #(offset_ns);
    map_rst_n = 1'b0;
    in_reset  = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      lane_queue[lane].delete();
    query_queue.delete();
    clear_queue.delete();
    outstanding.delete();
    cycles(RESET_EDGES);
    #(period_ns / 4.0);
    map_rst_n    = 1'b1;
    release_edge = now() + 1;
    forget_map(release_edge);
    last_accept  = release_edge;
    last_clear   = release_edge - 4 * QUIET_EDGES;
    @(negedge clk_map);
    in_reset = 1'b0;
    while (!init_done)
      @(negedge clk_map);
  endtask

  // Every touched cell read back with nothing in flight, exactly
  task automatic check_map();
    settle();
    for (int site = 0; site < 4096; site++)
      if (touched[site])
        push_query(now(), 12'(site));
    settle();
  endtask

  task automatic finish_pass(string summary);
    check_map();
    if (failed)
      return;
    $display("SUMMARY test=%s updates=%0d responses=%0d held=%0d longest=%0d %s", test_name, accepted, responses,
             held, longest, summary);
    $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // An older update in the other lane's skid buffer
  // --------------------------------------------------------------------------
  // The first lane writes both halves of word W on two edges. The second
  // lane's next update to W waits two edges for those writes, so its
  // following update to cell C goes into its skid buffer, and an update to C
  // that reaches the first lane after it must wait for it.
  task automatic skid_order(int first, int bank, int word, int other_bank, int other_word, int half,
                            bit [15:0] older, bit [15:0] younger);
    int        second;
    longint    base;
    bit [11:0] target;
    second = 1 - first;
    target = cell_of(other_bank, other_word, half);
    base   = now() + 2;
    push_update(first, base, cell_of(bank, word, 0), 8'd40, 8'd20, 1'b1);
    push_update(first, base + 1, cell_of(bank, word, 1), 8'd20, 8'd40, 1'b1);
    push_update(second, base + 6, cell_of(bank, word, half), 8'd60, 8'd10, 1'b1);
    push_update(second, base + 7, target, older[7:0], older[15:8], 1'b1);
    push_update(first, base + 8, target, younger[7:0], younger[15:8], 1'b1);
    settle();
  endtask

  // --------------------------------------------------------------------------
  // Both lanes at one update per edge on different banks
  // --------------------------------------------------------------------------
  task automatic peak_rate(int lead, int length, int bank_0, int bank_1, int word_base);
    longint base;
    base = now() + 2;
    for (int i = 0; i < length; i++) begin
      push_update(0, base + lead + i, cell_of(bank_0, word_base + i, i % 2), 8'(3 * i), 8'(100 - i), 1'b1);
      push_update(1, base + i, cell_of(bank_1, word_base + i, (i + 1) % 2), 8'(90 - i), 8'(2 * i), 1'b1);
    end
    settle();
  endtask

  // --------------------------------------------------------------------------
  // One cell or word from both lanes at every distance
  // --------------------------------------------------------------------------
  task automatic pair_sweep(int word_base);
    longint    base;
    bit [11:0] cell_a;
    bit [11:0] cell_b;
    for (int distance = 0; distance <= 10; distance++)
      for (int pattern = 0; pattern < 4; pattern++) begin
        cell_a = cell_of(pattern % 4, word_base + distance, 0);
        cell_b = (pattern < 2) ? cell_a : cell_of(pattern % 4, word_base + distance, 1);
        base   = now() + 2;
        push_update(pattern % 2, base, cell_a, 8'd250, 8'd5);
        push_update(1 - pattern % 2, base + distance, cell_b, 8'd10, 8'd245);
        push_update(pattern % 2, base + distance + 1, cell_a, 8'd0, 8'd90);
        push_query(base + distance, cell_a);
        push_query(base + distance + 3, cell_b);
        settle();
      end
  endtask

  task automatic run_order();
    // Skid entries in either lane, both halves, several banks
    for (int round = 0; round < 8; round++)
      skid_order(round % 2, round % 4, 16 + round, (round + 1) % 4, 100 + round, round / 4,
                 {8'd0, 8'd255}, {8'd180, 8'd40});

    // Peak rate with either lane holding the older head
    peak_rate(0, 48, 0, 3, 0);
    peak_rate(0, 48, 1, 2, 64);
    peak_rate(1, 48, 2, 1, 128);

    pair_sweep(200);

    // A reset with stamps and entries left in the lanes, then the skid case again
    for (int i = 0; i < 5; i++)
      push_update(i % 2, now() + 2 + i, cell_of(i % 4, 300 + i, 0), 8'd10, 8'd10);
    cycles(3);
    reset_tile(period_ns * 0.3);
    for (int round = 0; round < 4; round++)
      skid_order(round % 2, (round + 2) % 4, 40 + round, (round + 3) % 4, 140 + round, round % 2,
                 {8'd5, 8'd250}, {8'd245, 8'd10});
    finish_pass("");
  endtask

  // --------------------------------------------------------------------------
  // Queries held by writes
  // --------------------------------------------------------------------------
  // Both halves of a word written on alternate edges for length edges, and a
  // query of each half in the middle of the stream. The held query owns its
  // word, so the stream stops until it has read.
  task automatic word_stream(int bank, int word, int length, int query_at);
    longint base;
    base = now() + 2;
    for (int i = 0; i < length; i++)
      push_update(i % 2, base + i, cell_of(bank, word, i % 2), 8'(20 + i), 8'(60 - i));
    push_query(base + query_at, cell_of(bank, word, 0));
    push_query(base + query_at + 2, cell_of(bank, word, 1));
    settle();
  endtask

  // Two writes of one word on consecutive edges, and a query at each offset
  task automatic hold_sweep(int bank, int word_base);
    longint base;
    for (int offset = 0; offset <= 10; offset++) begin
      base = now() + 2;
      push_update(0, base, cell_of(bank, word_base + offset, 0), 8'd100, 8'd40);
      push_update(1, base + 1, cell_of(bank, word_base + offset, 1), 8'd30, 8'd120);
      push_query(base + offset, cell_of(bank, word_base + offset, offset % 2));
      settle();
    end
  endtask

  // A clear with updates before, beside and after it, and queries of the strip
  task automatic clear_beside(bit axis, bit [6:0] index, int lead);
    longint    base;
    bit [11:0] site;
    base = now() + 2;
    for (int i = 0; i < 24; i++) begin
      site = axis ? {index[6:1], 6'(5 * i)} : {6'(7 * i), index[6:1]};
      push_update(i % 2, base + i / 2, site, 8'(10 + 9 * i), 8'(5 + 3 * i));
      if (i % 3 == 0)
        push_update(i % 2, base + i / 2 + 1, 12'(site + 12'd64), 8'd80, 8'd80);
    end
    push_clear(base + lead, axis, index);
    for (int i = 0; i < 12; i++) begin
      site = axis ? {index[6:1], 6'(5 * i)} : {6'(7 * i), index[6:1]};
      push_update(i % 2, base + lead + 1 + i, site, 8'd0, 8'(200 - i));
      push_query(base + lead + 2 * i, site);
    end
    settle();
  endtask

  task automatic run_hold();
    word_stream(0, 7, 48, 20);
    word_stream(3, 300, 64, 9);
    word_stream(1, 18, 16, 3);
    hold_sweep(2, 40);
    hold_sweep(1, 60);

    // Queries that own the bank of waiting updates
    for (int i = 0; i < 16; i++) begin
      push_update(0, now() + 2 + i, cell_of(i % 4, 80 + i, 0), 8'd50, 8'd50);
      push_update(1, now() + 2 + i, cell_of((i + 2) % 4, 80 + i, 1), 8'd70, 8'd20);
      push_query(now() + 2 + i, cell_of(i % 4, 96 + i, 0));
    end
    settle();

    clear_beside(1'b0, 7'd10, 3);
    clear_beside(1'b1, 7'd37, 0);
    clear_beside(1'b0, 7'd127, 8);
    clear_beside(1'b1, 7'd64, 5);
    finish_pass("");
  endtask

  // --------------------------------------------------------------------------
  // Hard combine cases through both lanes
  // --------------------------------------------------------------------------
  // Even cases combine with the result of the edge before last, odd ones read
  // the prep back from the bank.
  task automatic run_combine();
    longint    base;
    bit [11:0] site;
    bit [31:0] entry;
    for (int i = 0; i < CASE_COUNT; i++) begin
      entry = CASES[i];
      base  = now() + 2;
      for (int lane = 0; lane < LANES; lane++) begin
        site = 12'((2 * i + lane) * 1237);
        push_update(lane, base, site, entry[31:24], entry[23:16]);
        push_update(lane, base + ((i % 2) ? 14 : 2), site, entry[15:8], entry[7:0]);
        push_query(base + 24 + 2 * lane, site);
      end
      if (i % 8 == 7)
        settle();
    end
    finish_pass($sformatf("cases=%0d", CASE_COUNT));
  endtask

  // --------------------------------------------------------------------------
  // Random traffic on a few words, with queries, clears and a reset
  // --------------------------------------------------------------------------
  task automatic random_burst(int length);
    bit [11:0] cells [8];
    longint    base;
    for (int i = 0; i < 8; i++)
      cells[i] = cell_of($urandom_range(3), $urandom_range(15), $urandom_range(1));
    base = now() + 2;
    for (int i = 0; i < length; i++) begin
      for (int lane = 0; lane < LANES; lane++)
        if ($urandom_range(3) != 0)
          push_update(lane, base + i, cells[$urandom_range(7)], 8'($urandom), 8'($urandom));
      if ($urandom_range(5) == 0)
        push_query(base + i, cells[$urandom_range(7)]);
      if ($urandom_range(60) == 0)
        push_clear(base + i, 1'($urandom), 7'($urandom_range(31) * 2));
    end
  endtask

  task automatic run_random();
    for (int round = 0; round < 12; round++) begin
      random_burst(80);
      if (round == 6) begin
        cycles($urandom_range(40, 10));
        reset_tile(period_ns * $urandom_range(90, 10) / 100.0);
      end else begin
        settle();
      end
    end
    finish_pass("");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    map_rst_n    = 1'b0;
    upd_valid    = '0;
    upd_cell     = '0;
    upd_free     = '0;
    upd_occ      = '0;
    clr_valid    = 1'b0;
    clr_axis     = 1'b0;
    clr_index    = '0;
    qry_valid    = 1'b0;
    qry_cell     = '0;
    release_edge = 0;
    last_accept  = 0;
    last_clear   = 0;
    foreach (touched[i])
      touched[i] = 1'b0;
    #0.01;
    $display("RUN test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
    reset_tile(1.0);
    case (test_name)
      "order":   run_order();
      "hold":    run_hold();
      "combine": run_combine();
      "random":  run_random();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
