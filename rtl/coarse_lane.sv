// ============================================================================
// coarse_lane.sv : read-combine-write pipeline of one coarse bank
// ============================================================================
module coarse_lane (
  input  logic            clk_map,
  input  logic            rst_n,
  input  logic            scan_mode,

  // Queue heads, one per sensor: {addr[8:0], byte[1:0], free[3:0], occ[3:0]}
  input  logic [1:0]      head_valid,
  input  logic [2*19-1:0] head_data,
  output logic [1:0]      head_pop,

  // Query read
  input  logic            qry_valid,
  input  logic [8:0]      qry_word,
  output logic            qry_issue,
  output logic            rsp_valid,
  output logic [31:0]     rsp_data,

  // Clear and sweep writes
  input  logic            wr_valid,
  input  logic [8:0]      wr_word,
  input  logic [3:0]      wr_mask,

  output logic            idle
);

  // ----------------------------------------------------------------------------
  // Pipeline registers
  // ----------------------------------------------------------------------------
  // An update issued on edge i is read on edge i+1, captured on i+2, selected
  // on i+3, combined on i+4 to i+6 and written on i+7.
  logic        a_en;
  logic [8:0]  a_addr;
  logic [31:0] a_rdata;

  logic        s0_upd;
  logic        s0_qry;
  logic [1:0]  s0_byte;
  logic [3:0]  s0_free;
  logic [3:0]  s0_occ;

  logic        s1_upd;
  logic        s1_qry;
  logic [8:0]  s1_word;
  logic [1:0]  s1_byte;
  logic [3:0]  s1_free;
  logic [3:0]  s1_occ;

  logic        s2_upd;
  logic        s2_qry;
  logic [8:0]  s2_word;
  logic [1:0]  s2_byte;
  logic [3:0]  s2_free;
  logic [3:0]  s2_occ;
  logic [31:0] raw;

  logic        s3_valid;
  logic [8:0]  s3_word;
  logic [1:0]  s3_byte;
  logic [7:0]  s3_old;
  logic [3:0]  s3_free;
  logic [3:0]  s3_occ;

  logic        c1_valid;
  logic [10:0] c1_tag;
  logic        c2_valid;
  logic [10:0] c2_tag;
  logic [3:0]  result_free;
  logic [3:0]  result_occ;

  logic        r_valid;
  logic        r_wen;
  logic [8:0]  r_word;
  logic [31:0] r_data;
  logic [3:0]  r_mask;

  logic        h_valid;
  logic [8:0]  h_word;
  logic [31:0] h_data;
  logic [3:0]  h_mask;

  // ----------------------------------------------------------------------------
  // Write coalescing
  // ----------------------------------------------------------------------------
  // A result whose successor in the pipeline writes the same word is not
  // written. The successor merges it and writes both bytes. Two writes of one
  // word therefore never fall on consecutive edges, so a query held once by a
  // collision is never held twice.
  logic next_write;

  assign next_write = c2_valid && !(c1_valid && c1_tag[10:2] == c2_tag[10:2]);

  function automatic logic collides(input logic [8:0] word, input logic valid, input logic [8:0] write_word,
                                    input logic write);
    return valid && write && word == write_word;
  endfunction

  // ----------------------------------------------------------------------------
  // Issue
  // ----------------------------------------------------------------------------
  // The query has port A first. A read is held while its word is written on
  // the edge that samples it. An update also waits while the two updates
  // issued just before it target the same cell, because their results are not
  // ready for forwarding in time.
  logic [1:0][8:0] head_word;
  logic [1:0][1:0] head_byte;
  logic [1:0]      head_ok;
  logic [1:0]      pick;
  logic            prefer;

  assign qry_issue = qry_valid && !collides(qry_word, 1'b1, c2_tag[10:2], next_write);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_word[s] = head_data[19*s + 10 +: 9];
      head_byte[s] = head_data[19*s + 8 +: 2];
      head_ok[s]   = head_valid[s] && !qry_issue && !wr_valid
                  && !collides(head_word[s], 1'b1, c2_tag[10:2], next_write)
                  && !(s0_upd && a_addr == head_word[s] && s0_byte == head_byte[s])
                  && !(s1_upd && s1_word == head_word[s] && s1_byte == head_byte[s]);
    end
    pick = '0;
    if (head_ok[prefer]) begin
      pick[prefer] = 1'b1;
    end else if (head_ok[!prefer]) begin
      pick[!prefer] = 1'b1;
    end
  end

  assign head_pop = pick;

  logic [18:0] chosen;
  assign chosen = pick[1] ? head_data[19 +: 19] : head_data[0 +: 19];

  always_ff @(posedge clk_map) begin
    if (!rst_n) begin
      a_en   <= 1'b0;
      a_addr <= '0;
    end else begin
      a_en   <= qry_issue || pick != 2'b00;
      a_addr <= qry_issue ? qry_word : chosen[18:10];
    end
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      prefer <= 1'b0;
      s0_upd <= 1'b0;
      s0_qry <= 1'b0;
      s1_upd <= 1'b0;
      s1_qry <= 1'b0;
      s2_upd <= 1'b0;
      s2_qry <= 1'b0;
    end else begin
      if (pick != 2'b00) begin
        prefer <= !prefer;
      end
      s0_upd <= pick != 2'b00;
      s0_qry <= qry_issue;
      s1_upd <= s0_upd;
      s1_qry <= s0_qry;
      s2_upd <= s1_upd;
      s2_qry <= s1_qry;
    end
  end

  always_ff @(posedge clk_map) begin
    s0_byte <= chosen[9:8];
    s0_free <= chosen[7:4];
    s0_occ  <= chosen[3:0];
    s1_word <= a_addr;
    s1_byte <= s0_byte;
    s1_free <= s0_free;
    s1_occ  <= s0_occ;
    s2_word <= s1_word;
    s2_byte <= s1_byte;
    s2_free <= s1_free;
    s2_occ  <= s1_occ;
  end

  // ----------------------------------------------------------------------------
  // Bank
  // ----------------------------------------------------------------------------
  logic [31:0] b_mask;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      b_mask[8*i +: 8] = {8{r_mask[i]}};
    end
  end

  sram_2p_512x32 u_bank (
    .clk     (clk_map),
    .a_en    (a_en && !scan_mode),
    .a_addr  (a_addr),
    .a_rdata (a_rdata),
    .b_en    (r_wen && !scan_mode),
    .b_addr  (r_word),
    .b_wdata (r_data),
    .b_mask  (b_mask)
  );

  always_ff @(posedge clk_map) begin
    raw <= a_rdata;
  end

  assign rsp_valid = s2_qry;
  assign rsp_data  = raw;

  // ----------------------------------------------------------------------------
  // Select and forwarding
  // ----------------------------------------------------------------------------
  // The read misses the results written after it. The result register holds
  // the update issued 4 edges earlier and the history register the one issued
  // 5 edges earlier. The update issued 3 edges earlier reaches the result
  // register one cycle later and is taken at the combine input.
  function automatic logic [7:0] pick_byte(input logic [31:0] word, input logic [1:0] index);
    return word[8*index +: 8];
  endfunction

  logic       r_hit_select;
  logic       h_hit_select;
  logic [7:0] old_select;

  always_comb begin
    r_hit_select = r_valid && r_word == s2_word && r_mask[s2_byte];
    h_hit_select = h_valid && h_word == s2_word && h_mask[s2_byte];
    if (r_hit_select) begin
      old_select = pick_byte(r_data, s2_byte);
    end else if (h_hit_select) begin
      old_select = pick_byte(h_data, s2_byte);
    end else begin
      old_select = pick_byte(raw, s2_byte);
    end
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_upd;
    end
  end

  always_ff @(posedge clk_map) begin
    s3_word <= s2_word;
    s3_byte <= s2_byte;
    s3_old  <= old_select;
    s3_free <= s2_free;
    s3_occ  <= s2_occ;
  end

  logic [7:0] old_combine;

  assign old_combine = (r_valid && r_word == s3_word && r_mask[s3_byte]) ? pick_byte(r_data, s3_byte) : s3_old;

  // ----------------------------------------------------------------------------
  // Combine
  // ----------------------------------------------------------------------------
  mass_combine_coarse #(
    .TAG_W (11)
  ) u_combine (
    .clk_map     (clk_map),
    .rst_n       (rst_n),
    .in_valid    (s3_valid),
    .in_tag      ({s3_word, s3_byte}),
    .in_free_old (old_combine[3:0]),
    .in_occ_old  (old_combine[7:4]),
    .in_free_new (s3_free),
    .in_occ_new  (s3_occ),
    .c1_valid    (c1_valid),
    .c1_tag      (c1_tag),
    .c2_valid    (c2_valid),
    .c2_tag      (c2_tag),
    .out_free    (result_free),
    .out_occ     (result_occ)
  );

  // ----------------------------------------------------------------------------
  // Result and write registers
  // ----------------------------------------------------------------------------
  logic        merge;
  logic [31:0] result_data;
  logic [3:0]  result_mask;

  always_comb begin
    merge       = r_valid && !r_wen;
    result_data = merge ? r_data : 32'h0;
    result_mask = merge ? r_mask : 4'h0;
    // Constant part-selects by comparison: a variable-index select here is
    // written back by Yosys as a negative offset, which Verilator reads wrongly.
    for (int i = 0; i < 4; i++) begin
      if (c2_tag[1:0] == 2'(i)) begin
        result_data[8*i +: 8] = {result_occ, result_free};
      end
    end
    result_mask[c2_tag[1:0]]        = 1'b1;
  end

  always_ff @(posedge clk_map) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_wen   <= 1'b0;
      r_word  <= '0;
      r_data  <= '0;
      r_mask  <= '0;
    end else if (wr_valid) begin
      r_valid <= 1'b1;
      r_wen   <= 1'b1;
      r_word  <= wr_word;
      r_data  <= '0;
      r_mask  <= wr_mask;
    end else begin
      r_valid <= c2_valid;
      r_wen   <= next_write;
      r_word  <= c2_tag[10:2];
      r_data  <= result_data;
      r_mask  <= result_mask;
    end
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= r_valid;
    end
  end

  always_ff @(posedge clk_map) begin
    h_word <= r_word;
    h_data <= r_data;
    h_mask <= r_mask;
  end

  assign idle = !s0_upd && !s0_qry && !s1_upd && !s1_qry && !s2_upd && !s2_qry && !s3_valid
             && !c1_valid && !c2_valid && !r_wen;

endmodule
