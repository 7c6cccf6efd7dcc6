// ============================================================================
// rasterizer.sv : ray set-up, fine and coarse walk, sensor table
// ============================================================================
module rasterizer
  import grid_pkg::*;
(
  input  logic        clk_map,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  // Ray queue head
  input  logic        ray_valid,
  input  logic [48:0] ray_data,
  output logic        ray_take,

  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,

  // Occupancy of this sensor's queues
  input  logic [15:0] tile_count,
  input  logic [7:0]  coarse_count,

  // Register-file table access
  input  logic        tbl_valid,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ready,
  output logic        tbl_rvalid,
  output logic [31:0] tbl_rdata,

  // Step output
  output logic [3:0]  fine_valid,
  output logic [3:0]  fine_hit,
  output logic [7:0]  fine_tile,
  output logic [47:0] fine_cell,
  output logic        coarse_valid,
  output logic        coarse_hit,
  output logic        coarse_bank,
  output logic [8:0]  coarse_addr,
  output logic [1:0]  coarse_byte,
  output logic [31:0] step_word,

  output logic        idle
);

  // ----------------------------------------------------------------------------
  // Set-up sequence
  // ----------------------------------------------------------------------------
  typedef enum logic [2:0] {
    EMPTY,
    LOAD_B,
    LOAD_C,
    START,
    DIVIDE,
    READY
  } phase_t;

  phase_t phase;
  logic   handoff;
  logic   fine_busy;
  logic   coarse_busy;

  assign ray_take = phase == EMPTY && ray_valid;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      phase <= EMPTY;
    end else begin
      case (phase)
        EMPTY:   if (ray_valid) phase <= LOAD_B;
        LOAD_B:  phase <= LOAD_C;
        LOAD_C:  phase <= START;
        START:   phase <= DIVIDE;
        DIVIDE:  if (!fine_busy && !coarse_busy) phase <= READY;
        READY:   if (handoff) phase <= EMPTY;
        default: phase <= EMPTY;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Stage A: beat
  // ----------------------------------------------------------------------------
  logic        clk_a;
  logic [11:0] start_x;
  logic [11:0] start_y;
  logic [11:0] end_x;
  logic [11:0] end_y;
  logic        ray_hit;

  clock_gate u_gate_a (
    .clk         (clk_map),
    .enable      (ray_take),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  always_ff @(posedge clk_a) begin
    start_x <= ray_data[11:0];
    start_y <= ray_data[23:12];
    end_x   <= ray_data[35:24];
    end_y   <= ray_data[47:36];
    ray_hit <= ray_data[48];
  end

  // ----------------------------------------------------------------------------
  // Stage B: fine major axis, coarse end points
  // ----------------------------------------------------------------------------
  logic [12:0] delta_x;
  logic [12:0] delta_y;
  logic [11:0] abs_dx;
  logic [11:0] abs_dy;
  logic [15:0] world_sx;
  logic [15:0] world_sy;
  logic [15:0] world_ex;
  logic [15:0] world_ey;

  assign delta_x  = {end_x[11], end_x} - {start_x[11], start_x};
  assign delta_y  = {end_y[11], end_y} - {start_y[11], start_y};
  assign abs_dx   = 12'(delta_x[12] ? -delta_x : delta_x);
  assign abs_dy   = 12'(delta_y[12] ? -delta_y : delta_y);
  assign world_sx = origin_x + {{4{start_x[11]}}, start_x};
  assign world_sy = origin_y + {{4{start_y[11]}}, start_y};
  assign world_ex = origin_x + {{4{end_x[11]}}, end_x};
  assign world_ey = origin_y + {{4{end_y[11]}}, end_y};

  logic        clk_b;
  logic        fine_y_major;
  logic        fine_step_neg;
  logic        fine_minor_neg;
  logic [11:0] fine_n;
  logic [11:0] fine_minor_abs;
  logic [6:0]  fine_start_major;
  logic [6:0]  fine_start_minor;
  logic        fine_start_in;
  logic [13:0] coarse_sx;
  logic [13:0] coarse_sy;
  logic [13:0] coarse_ex;
  logic [13:0] coarse_ey;

  clock_gate u_gate_b (
    .clk         (clk_map),
    .enable      (phase == LOAD_B),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  always_ff @(posedge clk_b) begin
    fine_y_major     <= abs_dy > abs_dx;
    fine_n           <= (abs_dy > abs_dx) ? abs_dy : abs_dx;
    fine_minor_abs   <= (abs_dy > abs_dx) ? abs_dx : abs_dy;
    fine_minor_neg   <= (abs_dy > abs_dx) ? delta_x[12] : delta_y[12];
    fine_step_neg    <= (abs_dy > abs_dx) ? delta_y[12] : delta_x[12];
    fine_start_major <= (abs_dy > abs_dx) ? start_y[6:0] : start_x[6:0];
    fine_start_minor <= (abs_dy > abs_dx) ? start_x[6:0] : start_y[6:0];
    fine_start_in    <= (start_x[11:6] == 6'h00 || start_x[11:6] == 6'h3F)
                     && (start_y[11:6] == 6'h00 || start_y[11:6] == 6'h3F);
    coarse_sx        <= world_sx[15:2];
    coarse_sy        <= world_sy[15:2];
    coarse_ex        <= world_ex[15:2];
    coarse_ey        <= world_ey[15:2];
  end

  // ----------------------------------------------------------------------------
  // Stage C: coarse major axis and window
  // ----------------------------------------------------------------------------
  // Coarse coordinates wrap at 14 bits, as the fine ones wrap at 16, so every
  // coarse difference is taken modulo 2^14 and read as a signed 14-bit value.
  logic [13:0] delta_cx;
  logic [13:0] delta_cy;
  logic [13:0] abs_dcx;
  logic [13:0] abs_dcy;
  logic [13:0] rel_x;
  logic [13:0] rel_y;

  assign delta_cx = coarse_ex - coarse_sx;
  assign delta_cy = coarse_ey - coarse_sy;
  assign abs_dcx  = delta_cx[13] ? -delta_cx : delta_cx;
  assign abs_dcy  = delta_cy[13] ? -delta_cy : delta_cy;
  assign rel_x    = coarse_sx - origin_x[15:2];
  assign rel_y    = coarse_sy - origin_y[15:2];

  logic        clk_c;
  logic        coarse_y_major;
  logic        coarse_step_neg;
  logic        coarse_minor_neg;
  logic [13:0] coarse_n;
  logic [13:0] coarse_minor_abs;
  logic [5:0]  coarse_start_major;
  logic [5:0]  coarse_start_minor;
  logic        coarse_start_in;

  clock_gate u_gate_c (
    .clk         (clk_map),
    .enable      (phase == LOAD_C),
    .test_enable (scan_en),
    .gated_clk   (clk_c)
  );

  always_ff @(posedge clk_c) begin
    coarse_y_major     <= abs_dcy > abs_dcx;
    coarse_n           <= (abs_dcy > abs_dcx) ? abs_dcy : abs_dcx;
    coarse_minor_abs   <= (abs_dcy > abs_dcx) ? abs_dcx : abs_dcy;
    coarse_minor_neg   <= (abs_dcy > abs_dcx) ? delta_cx[13] : delta_cy[13];
    coarse_step_neg    <= (abs_dcy > abs_dcx) ? delta_cy[13] : delta_cx[13];
    coarse_start_major <= (abs_dcy > abs_dcx) ? rel_y[5:0] : rel_x[5:0];
    coarse_start_minor <= (abs_dcy > abs_dcx) ? rel_x[5:0] : rel_y[5:0];
    coarse_start_in    <= (rel_x[13:5] == 9'h000 || rel_x[13:5] == 9'h1FF)
                       && (rel_y[13:5] == 9'h000 || rel_y[13:5] == 9'h1FF);
  end

  // ----------------------------------------------------------------------------
  // Slopes
  // ----------------------------------------------------------------------------
  logic [16:0] fine_quotient;
  logic [16:0] coarse_quotient;

  ray_divider #(
    .WIDTH (12)
  ) u_fine_divider (
    .clk_map     (clk_map),
    .rst_n       (rst_n),
    .start       (phase == START),
    .numerator   (fine_minor_abs),
    .denominator (fine_n),
    .busy        (fine_busy),
    .quotient    (fine_quotient)
  );

  ray_divider #(
    .WIDTH (14)
  ) u_coarse_divider (
    .clk_map     (clk_map),
    .rst_n       (rst_n),
    .start       (phase == START),
    .numerator   (coarse_minor_abs),
    .denominator (coarse_n),
    .busy        (coarse_busy),
    .quotient    (coarse_quotient)
  );

  // Range step in 1/256 cell for |slope| >> 12
  logic [8:0] range_step;

  always_comb begin
    case (fine_quotient[16:12])
      5'd0:    range_step = 9'd256;
      5'd1:    range_step = 9'd256;
      5'd2:    range_step = 9'd258;
      5'd3:    range_step = 9'd261;
      5'd4:    range_step = 9'd264;
      5'd5:    range_step = 9'd268;
      5'd6:    range_step = 9'd274;
      5'd7:    range_step = 9'd280;
      5'd8:    range_step = 9'd286;
      5'd9:    range_step = 9'd294;
      5'd10:   range_step = 9'd302;
      5'd11:   range_step = 9'd311;
      5'd12:   range_step = 9'd320;
      5'd13:   range_step = 9'd330;
      5'd14:   range_step = 9'd340;
      5'd15:   range_step = 9'd351;
      default: range_step = 9'd362;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Walk constants
  // ----------------------------------------------------------------------------
  logic [17:0] fine_slope_next;
  logic [17:0] coarse_slope_next;

  assign fine_slope_next   = fine_minor_neg ? -{1'b0, fine_quotient} : {1'b0, fine_quotient};
  assign coarse_slope_next = coarse_minor_neg ? -{1'b0, coarse_quotient} : {1'b0, coarse_quotient};

  logic        clk_k;
  logic [17:0] fine_slope;
  logic [19:0] fine_slope3;
  logic        fine_y;
  logic        fine_neg;
  logic [17:0] coarse_slope;
  logic        coarse_y;
  logic        coarse_neg;
  logic        walk_hit;
  logic [10:0] bin_step;

  clock_gate u_gate_k (
    .clk         (clk_map),
    .enable      (handoff),
    .test_enable (scan_en),
    .gated_clk   (clk_k)
  );

  always_ff @(posedge clk_k) begin
    fine_slope   <= fine_slope_next;
    fine_slope3  <= {{2{fine_slope_next[17]}}, fine_slope_next} + {fine_slope_next[17], fine_slope_next, 1'b0};
    fine_y       <= fine_y_major;
    fine_neg     <= fine_step_neg;
    coarse_slope <= coarse_slope_next;
    coarse_y     <= coarse_y_major;
    coarse_neg   <= coarse_step_neg;
    walk_hit     <= ray_hit;
    bin_step     <= {range_step, 2'b00};
  end

  // ----------------------------------------------------------------------------
  // Walk state
  // ----------------------------------------------------------------------------
  // The minor accumulators hold (start_minor << 16) + 32768 + k * slope, so the
  // minor coordinate of cell k is the accumulator shifted right by 16. The
  // remaining counts saturate n at 255 and n_c at 127. Both walks start inside
  // their windows and leave them within 129 and 65 steps, so a saturated end is
  // never reached.
  logic        walk_ray;
  logic        walk_issued;
  logic [24:0] fine_acc;
  logic [8:0]  fine_major;
  logic [9:0]  fine_rem;
  logic        fine_active;
  logic [24:0] coarse_acc;
  logic [8:0]  coarse_major;
  logic [7:0]  coarse_rem;
  logic        coarse_active;
  logic [7:0]  bin_now;
  logic [16:0] bin_acc;

  // Fine group of four cells
  logic [35:0] cell_minor;
  logic [35:0] cell_major;
  logic [3:0]  cell_in;
  logic [3:0]  cell_valid;
  logic [3:0]  cell_end;
  logic        fine_continue;

  function automatic logic in_fine_window(input logic [8:0] value);
    return value[8:6] == 3'b000 || value[8:6] == 3'b111;
  endfunction

  function automatic logic in_coarse_window(input logic [8:0] value);
    return value[8:5] == 4'b0000 || value[8:5] == 4'b1111;
  endfunction

  always_comb begin
    cell_minor[0 +: 9]  = fine_acc[24:16];
    cell_minor[9 +: 9]  = 9'((fine_acc + {{7{fine_slope[17]}}, fine_slope}) >> 16);
    cell_minor[18 +: 9] = 9'((fine_acc + {{6{fine_slope[17]}}, fine_slope, 1'b0}) >> 16);
    cell_minor[27 +: 9] = 9'((fine_acc + {{5{fine_slope3[19]}}, fine_slope3}) >> 16);
    for (int m = 0; m < 4; m++) begin
      cell_major[9*m +: 9] = fine_neg ? fine_major - 9'(m) : fine_major + 9'(m);
      cell_in[m]           = in_fine_window(cell_minor[9*m +: 9]) && in_fine_window(cell_major[9*m +: 9]);
      cell_end[m]          = fine_rem == 10'(m);
    end
    cell_valid[0] = fine_active && cell_in[0];
    cell_valid[1] = fine_active && &cell_in[1:0] && $signed(fine_rem) >= 10'sd1;
    cell_valid[2] = fine_active && &cell_in[2:0] && $signed(fine_rem) >= 10'sd2;
    cell_valid[3] = fine_active && &cell_in[3:0] && $signed(fine_rem) >= 10'sd3;
    fine_continue = fine_active && &cell_in && $signed(fine_rem) >= 10'sd4;
  end

  // Coarse cell
  logic [8:0] coarse_minor;
  logic       coarse_in;
  logic       coarse_cell_valid;
  logic       coarse_continue;

  assign coarse_minor      = coarse_acc[24:16];
  assign coarse_in         = in_coarse_window(coarse_minor) && in_coarse_window(coarse_major);
  assign coarse_cell_valid = coarse_active && coarse_in;
  assign coarse_continue   = coarse_cell_valid && coarse_rem != 8'd0;

  // ----------------------------------------------------------------------------
  // Step credits
  // ----------------------------------------------------------------------------
  // A step may issue only if every queue of this sensor keeps room for it and
  // for each step still on its way. A step not yet computed counts against
  // every queue, a computed one only against the queues it touches.
  logic [3:0]  w1_valid;
  logic [3:0]  w1_hit;
  logic [27:0] w1_x;
  logic [27:0] w1_y;
  logic        w1_coarse_valid;
  logic        w1_coarse_hit;
  logic [5:0]  w1_rx;
  logic [5:0]  w1_ry;

  logic [3:0]  w2_valid;
  logic [3:0]  w2_hit;
  logic [7:0]  w2_tile;
  logic [47:0] w2_cell;
  logic        w2_coarse_valid;
  logic        w2_coarse_hit;
  logic        w2_bank;
  logic [8:0]  w2_addr;
  logic [1:0]  w2_byte;

  logic [3:0] w1_touch;
  logic [3:0] w2_touch;
  logic [1:0] w1_bank_touch;
  logic [1:0] w2_bank_touch;
  logic [2:0] w1_cx;
  logic       credit_ok;

  always_comb begin
    w1_touch = '0;
    w2_touch = '0;
    for (int m = 0; m < 4; m++) begin
      w1_touch[{origin_y[0] ^ w1_y[7*m], origin_x[0] ^ w1_x[7*m]}] |= w1_valid[m];
      w2_touch[w2_tile[2*m +: 2]] |= w2_valid[m];
    end
    w1_cx         = origin_x[4:2] + w1_rx[2:0];
    w1_bank_touch = '0;
    w1_bank_touch[w1_cx[2] ^ origin_y[2] ^ w1_ry[0]] = w1_coarse_valid;
    w2_bank_touch = '0;
    w2_bank_touch[w2_bank] = w2_coarse_valid;

    credit_ok = 1'b1;
    for (int t = 0; t < 4; t++) begin
      credit_ok &= 5'(tile_count[4*t +: 4]) + 5'(walk_issued) + 5'(w1_touch[t]) + 5'(w2_touch[t]) < 5'd8;
    end
    for (int b = 0; b < 2; b++) begin
      credit_ok &= 5'(coarse_count[4*b +: 4]) + 5'(walk_issued) + 5'(w1_bank_touch[b]) + 5'(w2_bank_touch[b]) < 5'd8;
    end
  end

  // ----------------------------------------------------------------------------
  // Step control
  // ----------------------------------------------------------------------------
  // The table address of a step is issued one edge before the step's cells are
  // computed, so the decision to go on is known in time for the next address.
  // A step that cannot issue is kept with walk_issued low and issued later.
  logic       running;
  logic       table_take;
  logic       issue_ok;
  logic       walk_continue;
  logic       walk_free;
  logic       advance;
  logic       issue;
  logic [7:0] step_addr;
  logic [7:0] bin_next;

  assign table_take    = tbl_valid && running;
  assign tbl_ready     = table_take;
  assign issue_ok      = !table_take && credit_ok;
  assign walk_continue = fine_continue || coarse_continue;
  assign walk_free     = !walk_ray || (walk_issued && !walk_continue);
  assign handoff       = walk_free && phase == READY;
  assign advance       = walk_ray && walk_issued && walk_continue;
  assign bin_next      = bin_acc[16] ? 8'd255 : bin_acc[15:8];
  assign issue         = issue_ok && (advance || handoff || (walk_ray && !walk_issued));

  always_comb begin
    if (handoff) begin
      step_addr = 8'd0;
    end else if (advance) begin
      step_addr = bin_next;
    end else begin
      step_addr = bin_now;
    end
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      walk_ray    <= 1'b0;
      walk_issued <= 1'b0;
    end else begin
      running <= 1'b1;
      if (handoff) begin
        walk_ray <= 1'b1;
      end else if (walk_free) begin
        walk_ray <= 1'b0;
      end
      walk_issued <= issue;
    end
  end

  always_ff @(posedge clk_map) begin
    if (handoff) begin
      fine_acc      <= {{2{fine_start_minor[6]}}, fine_start_minor, 16'h8000};
      fine_major    <= {{2{fine_start_major[6]}}, fine_start_major};
      fine_rem      <= (fine_n > 12'd255) ? 10'd255 : {2'b00, fine_n[7:0]};
      fine_active   <= fine_start_in;
      coarse_acc    <= {{3{coarse_start_minor[5]}}, coarse_start_minor, 16'h8000};
      coarse_major  <= {{3{coarse_start_major[5]}}, coarse_start_major};
      coarse_rem    <= (coarse_n > 14'd127) ? 8'd127 : {1'b0, coarse_n[6:0]};
      coarse_active <= coarse_start_in;
      bin_now       <= 8'd0;
      bin_acc       <= {6'd0, range_step, 2'b00};
    end else if (advance) begin
      fine_acc      <= fine_acc + {{5{fine_slope[17]}}, fine_slope, 2'b00};
      fine_major    <= fine_neg ? fine_major - 9'd4 : fine_major + 9'd4;
      fine_rem      <= fine_rem - 10'd4;
      fine_active   <= fine_continue;
      coarse_acc    <= coarse_acc + {{7{coarse_slope[17]}}, coarse_slope};
      coarse_major  <= coarse_neg ? coarse_major - 9'd1 : coarse_major + 9'd1;
      coarse_rem    <= coarse_rem - 8'd1;
      coarse_active <= coarse_continue;
      bin_now       <= bin_next;
      bin_acc       <= bin_acc + {6'd0, bin_step};
    end
  end

  // ----------------------------------------------------------------------------
  // Stage W1: cells in the vehicle frame
  // ----------------------------------------------------------------------------
  logic compute;

  assign compute = walk_ray && walk_issued;

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid        <= '0;
      w1_coarse_valid <= 1'b0;
    end else begin
      w1_valid        <= compute ? cell_valid : 4'b0000;
      w1_coarse_valid <= compute && coarse_cell_valid;
    end
  end

  always_ff @(posedge clk_map) begin
    for (int m = 0; m < 4; m++) begin
      w1_hit[m]      <= walk_hit && cell_end[m];
      w1_x[7*m +: 7] <= fine_y ? cell_minor[9*m +: 7] : cell_major[9*m +: 7];
      w1_y[7*m +: 7] <= fine_y ? cell_major[9*m +: 7] : cell_minor[9*m +: 7];
    end
    w1_coarse_hit <= walk_hit && coarse_rem == 8'd0;
    w1_rx         <= coarse_y ? coarse_minor[5:0] : coarse_major[5:0];
    w1_ry         <= coarse_y ? coarse_major[5:0] : coarse_minor[5:0];
  end

  // ----------------------------------------------------------------------------
  // Stage W2: storage indices
  // ----------------------------------------------------------------------------
  logic [27:0] index_x;
  logic [27:0] index_y;
  logic [5:0]  coarse_x;
  logic [5:0]  coarse_y_index;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      index_x[7*m +: 7] = origin_x[6:0] + w1_x[7*m +: 7];
      index_y[7*m +: 7] = origin_y[6:0] + w1_y[7*m +: 7];
    end
    coarse_x       = origin_x[7:2] + w1_rx;
    coarse_y_index = origin_y[7:2] + w1_ry;
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      w2_valid        <= '0;
      w2_coarse_valid <= 1'b0;
    end else begin
      w2_valid        <= w1_valid;
      w2_coarse_valid <= w1_coarse_valid;
    end
  end

  always_ff @(posedge clk_map) begin
    for (int m = 0; m < 4; m++) begin
      w2_hit[m]           <= w1_hit[m];
      w2_tile[2*m +: 2]   <= {index_y[7*m], index_x[7*m]};
      w2_cell[12*m +: 12] <= {index_y[7*m + 1 +: 6], index_x[7*m + 1 +: 6]};
    end
    w2_coarse_hit <= w1_coarse_hit;
    w2_bank       <= coarse_x[2] ^ coarse_y_index[0];
    w2_addr       <= {coarse_y_index, coarse_x[5:3]};
    w2_byte       <= coarse_x[1:0];
  end

  // ----------------------------------------------------------------------------
  // Sensor model table
  // ----------------------------------------------------------------------------
  logic        table_en;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;
  logic [31:0] table_word;
  logic        read_1;
  logic        read_2;

  always_ff @(posedge clk_map) begin
    if (!rst_n) begin
      table_en   <= 1'b0;
      table_we   <= 1'b0;
      table_addr <= '0;
    end else begin
      table_en   <= table_take || issue;
      table_we   <= table_take && tbl_write;
      table_addr <= table_take ? tbl_addr : step_addr;
    end
  end

  always_ff @(posedge clk_map) begin
    if (!rst_n) begin
      table_wdata <= '0;
    end else if (table_take) begin
      table_wdata <= tbl_wdata;
    end
  end

  sram_1p_256x32 u_table (
    .clk   (clk_map),
    .en    (table_en && !scan_mode),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  always_ff @(posedge clk_map) begin
    table_word <= table_rdata;
  end

  always_ff @(posedge clk_map or negedge rst_n) begin
    if (!rst_n) begin
      read_1     <= 1'b0;
      read_2     <= 1'b0;
      tbl_rvalid <= 1'b0;
    end else begin
      read_1     <= table_take && !tbl_write;
      read_2     <= read_1;
      tbl_rvalid <= read_2;
    end
  end

  assign tbl_rdata = table_word;

  // ----------------------------------------------------------------------------
  // Step output
  // ----------------------------------------------------------------------------
  assign fine_valid   = w2_valid;
  assign fine_tile    = w2_tile;
  assign fine_cell    = w2_cell;
  assign fine_hit     = w2_hit;
  assign coarse_valid = w2_coarse_valid;
  assign coarse_hit   = w2_coarse_hit;
  assign coarse_bank  = w2_bank;
  assign coarse_addr  = w2_addr;
  assign coarse_byte  = w2_byte;
  assign step_word    = table_word;

  assign idle = phase == EMPTY && !walk_ray && w1_valid == '0 && !w1_coarse_valid
             && w2_valid == '0 && !w2_coarse_valid;

endmodule
