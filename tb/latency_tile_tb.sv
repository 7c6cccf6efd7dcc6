// ============================================================================
// latency_tile_tb.sv : tile update, forwarding and query latencies
// ============================================================================
`timescale 1ns/1ps

module latency_tile_tb;

  import grid_model_pkg::combine_fine;
  import latency_probe_pkg::*;

  localparam int  LANES     = grid_pkg::LANES;
  localparam real PERIOD_NS = 8.47;
  localparam int  QUIET     = 40;

  // --------------------------------------------------------------------------
  // Tile
  // --------------------------------------------------------------------------
  logic                clk_map   = 1'b0;
  logic                map_rst_n = 1'b0;
  logic [1:0]          scan_out;
  logic [LANES-1:0]    upd_valid = '0;
  logic [LANES-1:0]    upd_ready;
  logic [12*LANES-1:0] upd_cell  = '0;
  logic [8*LANES-1:0]  upd_free  = '0;
  logic [8*LANES-1:0]  upd_occ   = '0;
  logic                clr_ready;
  logic                qry_valid = 1'b0;
  logic [11:0]         qry_cell  = '0;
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
    .clr_valid (1'b0),
    .clr_ready (clr_ready),
    .clr_axis  (1'b0),
    .clr_index (7'd0),
    .qry_valid (qry_valid),
    .qry_cell  (qry_cell),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .init_done (init_done)
  );

  // Probe on the pins of every bank macro, whatever the hierarchy above it
  bind RM_IHPSG13_2P_512x32_c2_bm_bist latency_write_probe u_latency_probe (
    .clk  (B_CLK),
    .men  (B_MEN),
    .wen  (B_WEN),
    .addr (B_ADDR),
    .data (B_DIN),
    .mask (B_BM)
  );

  always #(PERIOD_NS / 2.0) clk_map = ~clk_map;

  // --------------------------------------------------------------------------
  // Port events by edge
  // --------------------------------------------------------------------------
  typedef struct {
    longint    edge_index;
    int        lane;
    bit [11:0] target;
    bit [7:0]  free;
    bit [7:0]  occ;
  } accept_t;

  accept_t   accepts[$];
  longint    query_edges[$];
  longint    response_edges[$];
  bit [15:0] responses[$];

  // Inputs change on the falling edge, so every sample here is the value
  // that the tile's registers take on this edge.
  always @(posedge clk_map) begin
    for (int l = 0; l < LANES; l++) begin
      if (upd_valid[l] && upd_ready[l]) begin
        accepts.push_back('{edge_count, l, upd_cell[12*l +: 12], upd_free[8*l +: 8], upd_occ[8*l +: 8]});
      end
    end
    if (qry_valid) begin
      query_edges.push_back(edge_count);
    end
    if (rsp_valid) begin
      response_edges.push_back(edge_count);
      responses.push_back(rsp_data);
    end
    edge_count <= edge_count + 1;
  end

  // --------------------------------------------------------------------------
  // Shadow map and cell helpers
  // --------------------------------------------------------------------------
  bit [15:0] shadow [bit [11:0]];
  int        errors = 0;
  int        next_word = 0;

  function automatic bit [15:0] value_of(bit [11:0] target);
    return shadow.exists(target) ? shadow[target] : 16'h0000;
  endfunction

  function automatic bit [11:0] cell_of(int bank, int word, int half);
    bit [11:0] target;
    target[11:7] = word[8:4];
    target[6]    = bank[1];
    target[5:2]  = word[3:0];
    target[1]    = half[0];
    target[0]    = bank[0];
    return target;
  endfunction

  function automatic bit [8:0] word_of(bit [11:0] target);
    return {target[11:7], target[5:2]};
  endfunction

  function automatic int bank_of(bit [11:0] target);
    return {target[6], target[0]};
  endfunction

  function automatic string status_of(bit [15:0] seen, bit [15:0] wanted);
    return (seen == wanted) ? "ok" : $sformatf("0x%04h/0x%04h", seen, wanted);
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  typedef struct {
    int        offset;
    int        lane;
    bit [11:0] target;
    bit [7:0]  free;
    bit [7:0]  occ;
  } plan_t;

  typedef struct {
    longint    accept_edge;
    longint    write_edge;
    string     macro;
    bit [15:0] value;
    bit [15:0] wanted;
  } result_t;

  task automatic quiet();
    repeat (QUIET) @(negedge clk_map);
  endtask

  // Present each update for exactly one cycle, so one that is not accepted
  // on its edge is missing from the accept list.
  task automatic drive(input plan_t plan[$]);
    int last;
    last = 0;
    foreach (plan[i]) begin
      last = (plan[i].offset > last) ? plan[i].offset : last;
    end
    accepts.delete();
    writes.delete();
    for (int k = 0; k <= last; k++) begin
      @(negedge clk_map);
      upd_valid = '0;
      foreach (plan[i]) begin
        if (plan[i].offset == k) begin
          upd_valid[plan[i].lane]            = 1'b1;
          upd_cell[12*plan[i].lane +: 12]    = plan[i].target;
          upd_free[8*plan[i].lane +: 8]      = plan[i].free;
          upd_occ[8*plan[i].lane +: 8]       = plan[i].occ;
        end
      end
    end
    @(negedge clk_map);
    upd_valid = '0;
    quiet();
  endtask

  // Pair each accepted update, in acceptance order, with the first later
  // write of its word and half, and step the shadow map with the model.
  task automatic collect(output result_t results[$], output int strays);
    bit used [$];
    results.delete();
    foreach (writes[w]) begin
      used.push_back(1'b0);
    end
    foreach (accepts[a]) begin
      result_t   entry;
      bit [31:0] half_mask;
      entry.accept_edge = accepts[a].edge_index;
      entry.write_edge  = -1;
      entry.macro       = "none";
      entry.value       = 16'h0000;
      entry.wanted      = combine_fine(value_of(accepts[a].target), accepts[a].free, accepts[a].occ);
      shadow[accepts[a].target] = entry.wanted;
      half_mask = accepts[a].target[1] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      foreach (writes[w]) begin
        if (!used[w] && writes[w].edge_index > entry.accept_edge && writes[w].addr == word_of(accepts[a].target)
            && writes[w].mask == half_mask) begin
          used[w]          = 1'b1;
          entry.write_edge = writes[w].edge_index;
          entry.macro      = writes[w].macro;
          entry.value      = accepts[a].target[1] ? writes[w].data[31:16] : writes[w].data[15:0];
          break;
        end
      end
      results.push_back(entry);
    end
    strays = 0;
    foreach (used[w]) begin
      if (!used[w]) begin
        strays++;
        $display("latency: stray edge=%0d macro=%s addr=0x%03h mask=0x%08h", writes[w].edge_index,
                 writes[w].macro, writes[w].addr, writes[w].mask);
      end
    end
  endtask

  // One query with nothing else in flight, checked against the shadow map
  task automatic query(input bit [11:0] target);
    longint cycles;
    string  status;
    query_edges.delete();
    response_edges.delete();
    responses.delete();
    @(negedge clk_map);
    qry_valid = 1'b1;
    qry_cell  = target;
    @(negedge clk_map);
    qry_valid = 1'b0;
    repeat (16) @(negedge clk_map);
    if (query_edges.size() != 1 || response_edges.size() != 1) begin
      $display("latency: query cell=0x%03h cycles=none value=none responses=%0d", target, response_edges.size());
      errors++;
      return;
    end
    // The response register is loaded on the edge before the one that samples it
    cycles = response_edges[0] - 1 - query_edges[0];
    status = status_of(responses[0], value_of(target));
    $display("latency: query cell=0x%03h cycles=%0d value=%s", target, cycles, status);
  endtask

  // One update alone
  task automatic single(input int lane, input bit [11:0] target, input bit [7:0] free, input bit [7:0] occ);
    plan_t   plan[$];
    result_t results[$];
    int      strays;
    plan.push_back('{0, lane, target, free, occ});
    drive(plan);
    collect(results, strays);
    if (results.size() != 1) begin
      $display("latency: update lane=%0d cell=0x%03h bank=%0d half=%0d cycles=none value=none accepted=%0d",
               lane, target, bank_of(target), target[1], results.size());
      errors++;
      return;
    end
    $display("latency: update lane=%0d cell=0x%03h bank=%0d half=%0d cycles=%0d value=%s strays=%0d macro=%s",
             lane, target, bank_of(target), target[1],
             (results[0].write_edge < 0) ? -1 : results[0].write_edge - results[0].accept_edge,
             status_of(results[0].value, results[0].wanted), strays, results[0].macro);
  endtask

  // Two updates to one word, the second issued a distance behind the first
  task automatic pair(input string relation, input int first_lane, input int second_lane, input int distance);
    plan_t     plan[$];
    result_t   results[$];
    int        strays;
    int        word;
    int        bank;
    bit [11:0] first_cell;
    bit [11:0] second_cell;
    longint    first_cycles;
    longint    second_cycles;
    string     status;

    word        = next_word++;
    bank        = word % 4;
    first_cell  = cell_of(bank, word, word / 4 % 2);
    second_cell = (relation == "cell") ? first_cell : first_cell ^ 12'h002;

    // Prior values, so that every step combines two nonvacuous masses
    plan.push_back('{0, 0, first_cell, 8'($urandom_range(120, 20)), 8'($urandom_range(120, 20))});
    if (second_cell != first_cell) begin
      plan.push_back('{0, 1, second_cell, 8'($urandom_range(120, 20)), 8'($urandom_range(120, 20))});
    end
    drive(plan);
    collect(results, strays);

    plan.delete();
    plan.push_back('{0, first_lane, first_cell, 8'($urandom_range(160, 0)), 8'($urandom_range(160, 0))});
    plan.push_back('{distance, second_lane, second_cell, 8'($urandom_range(160, 0)), 8'($urandom_range(160, 0))});
    drive(plan);
    collect(results, strays);
    if (results.size() != 2 || results[1].accept_edge - results[0].accept_edge != distance) begin
      $display("latency: pair relation=%s lanes=%0d,%0d distance=%0d first=none second=none stall=none gap=none value=none accepted=%0d",
               relation, first_lane, second_lane, distance, results.size());
      errors++;
      return;
    end
    first_cycles  = (results[0].write_edge < 0) ? -1 : results[0].write_edge - results[0].accept_edge;
    second_cycles = (results[1].write_edge < 0) ? -1 : results[1].write_edge - results[1].accept_edge;
    status = status_of(results[0].value, results[0].wanted);
    if (status == "ok") begin
      status = status_of(results[1].value, results[1].wanted);
    end
    $display("latency: pair relation=%s lanes=%0d,%0d distance=%0d first=%0d second=%0d stall=%0d gap=%0d value=%s strays=%0d",
             relation, first_lane, second_lane, distance, first_cycles, second_cycles,
             second_cycles - first_cycles, results[1].write_edge - results[0].write_edge, status, strays);
    query(first_cell);
    if (second_cell != first_cell) begin
      query(second_cell);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    void'($urandom(7));
    repeat (10) @(negedge clk_map);
    map_rst_n = 1'b1;
    wait (init_done === 1'b1);
    quiet();

    // Single updates on every bank and half of each lane
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int half = 0; half < 2; half++) begin
          bit [11:0] target;
          target = cell_of(bank, next_word++, half);
          single(lane, target, 8'($urandom_range(200, 10)), 8'($urandom_range(40, 0)));
          query(target);
        end
      end
    end

    // Same word at each distance, within and across lanes
    for (int distance = 0; distance <= 8; distance++) begin
      for (int first_lane = 0; first_lane < LANES; first_lane++) begin
        for (int second_lane = 0; second_lane < LANES; second_lane++) begin
          if (distance == 0 && second_lane <= first_lane) continue;
          pair("cell", first_lane, second_lane, distance);
          pair("half", first_lane, second_lane, distance);
        end
      end
    end

    $display("latency: done errors=%0d", errors);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 200000.0);
    $display("latency: watchdog expired");
    $fatal(1, "watchdog");
  end

endmodule
