// ============================================================================
// grid_model_pkg.sv : reference model of the occupancy grid fuser
// ============================================================================
package grid_model_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================
  localparam int FINE_SIZE    = 128;
  localparam int COARSE_SIZE  = 64;
  localparam int FINE_CELLS   = FINE_SIZE * FINE_SIZE;
  localparam int COARSE_CELLS = COARSE_SIZE * COARSE_SIZE;
  localparam int FINE_HALF    = FINE_SIZE / 2;
  localparam int COARSE_HALF  = COARSE_SIZE / 2;

  localparam int FINE   = 0;
  localparam int COARSE = 1;
  localparam int RADAR  = 0;
  localparam int LIDAR  = 1;

  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_CTRL        = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_ORIGIN      = 12'h00C;
  localparam bit [11:0] REG_RADAR_SCANS = 12'h010;
  localparam bit [11:0] REG_LIDAR_SCANS = 12'h014;
  localparam bit [11:0] REG_UPDATES     = 12'h018;
  localparam bit [11:0] RADAR_TABLE     = 12'h400;
  localparam bit [11:0] LIDAR_TABLE     = 12'h800;
  localparam bit [31:0] ID_VALUE        = 32'h4F474631;

  // Largest reachable set kept per node of the interleave search
  localparam int SET_LIMIT = 2048;

  // ==========================================================================
  // Combine
  // ==========================================================================
  function automatic int rstep_of(int index);
    case (index)
      0:       return 256;
      1:       return 256;
      2:       return 258;
      3:       return 261;
      4:       return 264;
      5:       return 268;
      6:       return 274;
      7:       return 280;
      8:       return 286;
      9:       return 294;
      10:      return 302;
      11:      return 311;
      12:      return 320;
      13:      return 330;
      14:      return 340;
      15:      return 351;
      default: return 362;
    endcase
  endfunction

  function automatic longint recip_of(int index);
    longint divisor;
    divisor = 64'd32768 + 64'd128 * index;
    return (64'd255 * (64'd1 << 24) + divisor - 1) / divisor;
  endfunction

  function automatic int leading_zeros16(longint value);
    int count;
    count = 0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (value[bit_index])
        break;
      count++;
    end
    return count;
  endfunction

  // Cell and update masses are {occ, free}
  function automatic bit [15:0] combine_fine(bit [15:0] cell_value, bit [7:0] upd_free, bit [7:0] upd_occ);
    longint f1;
    longint o1;
    longint f2;
    longint o2;
    longint u1;
    longint u2;
    longint conflict;
    longint norm;
    longint free_num;
    longint occ_num;
    longint free_out;
    longint occ_out;
    longint recip;
    int     shift;
    int     index;

    f1 = cell_value[7:0];
    o1 = cell_value[15:8];
    f2 = upd_free;
    o2 = upd_occ;

    if (f2 + o2 > 255)
      o2 = 255 - f2;
    u1 = 255 - f1 - o1;
    u2 = 255 - f2 - o2;

    conflict = f1 * o2 + o1 * f2;
    norm     = 65025 - conflict;
    if (norm == 0)
      return cell_value;

    free_num = f1 * (f2 + u2) + u1 * f2;
    occ_num  = o1 * (o2 + u2) + u1 * o2;

    shift = leading_zeros16(norm);
    index = int'(((norm << shift) >> 7) & 255);
    recip = recip_of(index);

    free_out = ((free_num << shift) * recip) >> 24;
    occ_out  = ((occ_num << shift) * recip) >> 24;
    if (free_out > 255)
      free_out = 255;
    if (occ_out > 255)
      occ_out = 255;

    if (free_out + occ_out > 251) begin
      if (free_out >= occ_out)
        free_out = 251 - occ_out;
      else
        occ_out = 251 - free_out;
    end
    return {occ_out[7:0], free_out[7:0]};
  endfunction

  function automatic bit [7:0] combine_coarse(bit [7:0] cell_value, bit [3:0] upd_free, bit [3:0] upd_occ);
    int f1;
    int o1;
    int f2;
    int o2;
    int u1;
    int u2;
    int conflict;
    int norm;
    int free_num;
    int occ_num;
    int free_out;
    int occ_out;

    f1 = cell_value[3:0];
    o1 = cell_value[7:4];
    f2 = upd_free;
    o2 = upd_occ;

    if (f2 + o2 > 15)
      o2 = 15 - f2;
    u1 = 15 - f1 - o1;
    u2 = 15 - f2 - o2;

    conflict = f1 * o2 + o1 * f2;
    norm     = 225 - conflict;
    if (norm == 0)
      return cell_value;

    free_num = f1 * (f2 + u2) + u1 * f2;
    occ_num  = o1 * (o2 + u2) + u1 * o2;
    free_out = (15 * free_num) / norm;
    occ_out  = (15 * occ_num) / norm;
    if (free_out > 15)
      free_out = 15;
    if (occ_out > 15)
      occ_out = 15;

    if (free_out + occ_out > 14) begin
      if (free_out >= occ_out)
        free_out = 14 - occ_out;
      else
        occ_out = 14 - free_out;
    end
    return {occ_out[3:0], free_out[3:0]};
  endfunction

  function automatic bit [15:0] combine_level(int level, bit [15:0] cell_value, bit [15:0] masses);
    if (level == FINE)
      return combine_fine(cell_value, masses[7:0], masses[15:8]);
    return {8'h00, combine_coarse(cell_value[7:0], masses[3:0], masses[7:4])};
  endfunction

  // ==========================================================================
  // Beats, rays and addresses
  // ==========================================================================
  typedef struct {
    int start_x;
    int start_y;
    int end_x;
    int end_y;
    bit hit;
  } ray_t;

  typedef struct {
    int        index;
    bit [15:0] masses;
  } update_t;

  typedef struct {
    int level;
    int axis;
    int index;
  } clear_t;

  function automatic ray_t ray_of_beat(bit [63:0] beat);
    ray_t ray;
    ray.start_x = int'($signed(beat[11:0]));
    ray.start_y = int'($signed(beat[23:12]));
    ray.end_x   = int'($signed(beat[35:24]));
    ray.end_y   = int'($signed(beat[47:36]));
    ray.hit     = beat[48];
    return ray;
  endfunction

  function automatic bit [63:0] beat_of_ray(ray_t ray, bit [14:0] reserved);
    bit [11:0] start_x;
    bit [11:0] start_y;
    bit [11:0] end_x;
    bit [11:0] end_y;
    start_x = ray.start_x[11:0];
    start_y = ray.start_y[11:0];
    end_x   = ray.end_x[11:0];
    end_y   = ray.end_y[11:0];
    return {reserved, ray.hit, end_y, end_x, start_y, start_x};
  endfunction

  function automatic int abs_of(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sign_of(int value);
    return (value < 0) ? -1 : 1;
  endfunction

  // Signed value of a wrapped 16-bit world coordinate
  function automatic int world16(int value);
    bit [15:0] wrapped;
    wrapped = value[15:0];
    return int'($signed(wrapped));
  endfunction

  function automatic int coarse_of(int world);
    return world16(world) >>> 2;
  endfunction

  // Signed value of a wrapped 14-bit coarse difference
  function automatic int coarse14(int value);
    bit [13:0] wrapped;
    wrapped = value[13:0];
    return int'($signed(wrapped));
  endfunction

  function automatic int bin_of(int step, int rstep);
    int bin;
    bin = (4 * step * rstep) >> 8;
    return (bin > 255) ? 255 : bin;
  endfunction

  function automatic int fine_index(int wx, int wy);
    return (wy & 127) * FINE_SIZE + (wx & 127);
  endfunction

  function automatic int coarse_index(int cx, int cy);
    return (cy & 63) * COARSE_SIZE + (cx & 63);
  endfunction

  function automatic bit [15:0] fine_query_addr(int wx, int wy);
    bit [6:0] row;
    bit [6:0] column;
    row    = wy[6:0];
    column = wx[6:0];
    return {1'b0, 2'b00, row, column[6:1]};
  endfunction

  function automatic bit [15:0] coarse_query_addr(int cx, int cy);
    bit [5:0] row;
    bit [5:0] column;
    row    = cy[5:0];
    column = cx[5:0];
    return {1'b1, 5'b00000, row, column[5:2]};
  endfunction

  // Cells named by a query address, in response order
  function automatic void query_cells(bit [15:0] addr, output int level, output int cells [4], output int count);
    if (!addr[15]) begin
      level    = FINE;
      count    = 2;
      cells[0] = fine_index({addr[5:0], 1'b0}, addr[12:6]);
      cells[1] = fine_index({addr[5:0], 1'b1}, addr[12:6]);
      cells[2] = 0;
      cells[3] = 0;
    end else begin
      level = COARSE;
      count = 4;
      for (int i = 0; i < 4; i++)
        cells[i] = coarse_index({addr[3:0], 2'(i)}, addr[9:4]);
    end
  endfunction

  function automatic bit [15:0] query_field(int level, bit [31:0] data, int slot);
    if (level == FINE)
      return data[16*slot +: 16];
    return {8'h00, data[8*slot +: 8]};
  endfunction

  // Tile, bank, word and half of a fine cell
  function automatic int tile_of(int cell_index);
    int wx;
    int wy;
    wx = cell_index % FINE_SIZE;
    wy = cell_index / FINE_SIZE;
    return 2 * (wy & 1) + (wx & 1);
  endfunction

  function automatic int bank_of(int cell_index);
    int wx;
    int wy;
    wx = cell_index % FINE_SIZE;
    wy = cell_index / FINE_SIZE;
    return 2 * ((wy >> 1) & 1) + ((wx >> 1) & 1);
  endfunction

  function automatic int word_of(int cell_index);
    int wx;
    int wy;
    wx = cell_index % FINE_SIZE;
    wy = cell_index / FINE_SIZE;
    return ((wy >> 2) << 4) | (wx >> 3);
  endfunction

  // ==========================================================================
  // Register file responses
  // ==========================================================================
  function automatic bit reg_mapped(bit [11:0] addr);
    return addr <= REG_UPDATES || addr >= RADAR_TABLE && addr < 12'hC00;
  endfunction

  function automatic bit reg_writable(bit [11:0] addr);
    return addr == REG_CTRL || addr >= RADAR_TABLE && addr < 12'hC00;
  endfunction

  function automatic bit reg_in_map_domain(bit [11:0] addr);
    return addr >= REG_ORIGIN && addr <= REG_UPDATES || addr >= RADAR_TABLE && addr < 12'hC00;
  endfunction

  // ERROR for size, alignment, unmapped, read-only and map-domain cases
  function automatic bit reg_error(bit [11:0] addr, bit [2:0] size, bit write, bit map_ready);
    if (size != 3'd2 || addr[1:0] != 2'b00)
      return 1'b1;
    if (!reg_mapped(addr))
      return 1'b1;
    if (write && !reg_writable(addr))
      return 1'b1;
    if (reg_in_map_domain(addr) && !map_ready)
      return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Whole-block model
  // ==========================================================================
  class fuser_model;

    // Sensor model tables
    bit [31:0] sensor_table [2][256];
    bit        table_known  [2][256];

    // Origin and ego-motion accumulators
    bit [21:0] acc_x;
    bit [21:0] acc_y;
    bit [15:0] origin_x;
    bit [15:0] origin_y;
    bit [15:0] old_origin_x;
    bit [15:0] old_origin_y;

    // Non-vacuous masses per level, sensor and cell since the last clear
    bit [15:0] history    [2][2][FINE_CELLS][$];
    longint    last_touch [2][FINE_CELLS];

    // Counters as the registers keep them
    bit [31:0] radar_scans;
    bit [31:0] lidar_scans;
    bit [31:0] update_count;
    longint    fine_total;
    longint    coarse_total;
    longint    fine_clipped;

    // Last walk
    update_t fine_updates   [$];
    update_t coarse_updates [$];

    // Scroll accepted and not yet finished at the ports
    bit     scroll_pending;
    clear_t pending_clears [$];
    ray_t   deferred_rays  [$];
    int     deferred_sensor [$];
    longint scroll_count;
    longint clear_count;

    // Interleave search
    int unsigned node_mark [65536];
    int unsigned held_mark [65536];
    int unsigned node_tag;
    int unsigned held_tag;
    bit [15:0]   final_values [$];
    bit [15:0]   held_values  [$];
    longint      search_count;
    longint      search_overflow;

    string       last_error;

    function new();
      for (int sensor = 0; sensor < 2; sensor++)
        for (int index = 0; index < 256; index++)
          table_known[sensor][index] = 1'b0;
      node_tag        = 0;
      held_tag        = 0;
      search_count    = 0;
      search_overflow = 0;
      fine_total      = 0;
      coarse_total    = 0;
      fine_clipped    = 0;
      scroll_count    = 0;
      clear_count     = 0;
      reset_map();
    endfunction

    // ------------------------------------------------------------------------
    // Map reset and sweep
    // ------------------------------------------------------------------------
    function void reset_map();
      for (int level = 0; level < 2; level++)
        for (int sensor = 0; sensor < 2; sensor++)
          for (int cell_index = 0; cell_index < FINE_CELLS; cell_index++)
            history[level][sensor][cell_index].delete();
      for (int level = 0; level < 2; level++)
        for (int cell_index = 0; cell_index < FINE_CELLS; cell_index++)
          last_touch[level][cell_index] = 0;
      acc_x          = '0;
      acc_y          = '0;
      origin_x       = '0;
      origin_y       = '0;
      old_origin_x   = '0;
      old_origin_y   = '0;
      radar_scans    = '0;
      lidar_scans    = '0;
      update_count   = '0;
      scroll_pending = 1'b0;
      pending_clears.delete();
      deferred_rays.delete();
      deferred_sensor.delete();
    endfunction

    function void write_table(int sensor, int index, bit [31:0] data);
      sensor_table[sensor][index] = data;
      table_known[sensor][index]  = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Ray walk
    // ------------------------------------------------------------------------
    function bit table_masses(int sensor, int bin, bit use_hit, output bit [15:0] masses);
      if (!table_known[sensor][bin]) begin
        $sformat(last_error, "ray reads table %0d word %0d, which was never written", sensor, bin);
        return 1'b0;
      end
      masses = use_hit ? sensor_table[sensor][bin][31:16] : sensor_table[sensor][bin][15:0];
      return 1'b1;
    endfunction

    function bit walk(int sensor, ray_t ray);
      int        dx;
      int        dy;
      int        steps;
      int        slope;
      int        rstep;
      bit        major_x;
      int        major;
      int        minor;
      int        vx;
      int        vy;
      int        bin;
      bit [15:0] masses;
      int        coarse_origin_x;
      int        coarse_origin_y;
      int        cstart_x;
      int        cstart_y;
      int        cend_x;
      int        cend_y;
      int        csteps;
      int        cslope;
      bit        cmajor_x;
      int        cx;
      int        cy;

      fine_updates.delete();
      coarse_updates.delete();

      // Fine walk
      dx      = ray.end_x - ray.start_x;
      dy      = ray.end_y - ray.start_y;
      major_x = abs_of(dx) >= abs_of(dy);
      steps   = major_x ? abs_of(dx) : abs_of(dy);
      slope   = (steps == 0) ? 0 : ((major_x ? dy : dx) * 65536) / steps;
      rstep   = rstep_of(abs_of(slope) >> 12);

      for (int k = 0; k <= steps; k++) begin
        major = (major_x ? ray.start_x : ray.start_y) + k * sign_of(major_x ? dx : dy);
        minor = (major_x ? ray.start_y : ray.start_x) + ((k * slope + 32768) >>> 16);
        vx    = major_x ? major : minor;
        vy    = major_x ? minor : major;
        if (vx < -FINE_HALF || vx >= FINE_HALF || vy < -FINE_HALF || vy >= FINE_HALF) begin
          fine_clipped++;
          break;
        end
        bin = bin_of(k >> 2, rstep);
        if (!table_masses(sensor, bin, ray.hit && k == steps, masses))
          return 1'b0;
        fine_updates.push_back('{fine_index(int'(origin_x) + vx, int'(origin_y) + vy), masses});
      end

      // Coarse walk in world coarse cells
      coarse_origin_x = coarse_of(int'(origin_x));
      coarse_origin_y = coarse_of(int'(origin_y));
      cstart_x = coarse_of(int'(origin_x) + ray.start_x);
      cstart_y = coarse_of(int'(origin_y) + ray.start_y);
      cend_x   = coarse_of(int'(origin_x) + ray.end_x);
      cend_y   = coarse_of(int'(origin_y) + ray.end_y);
      dx       = coarse14(cend_x - cstart_x);
      dy       = coarse14(cend_y - cstart_y);
      cmajor_x = abs_of(dx) >= abs_of(dy);
      csteps   = cmajor_x ? abs_of(dx) : abs_of(dy);
      cslope   = (csteps == 0) ? 0 : ((cmajor_x ? dy : dx) * 65536) / csteps;

      for (int j = 0; j <= csteps; j++) begin
        major = (cmajor_x ? cstart_x : cstart_y) + j * sign_of(cmajor_x ? dx : dy);
        minor = (cmajor_x ? cstart_y : cstart_x) + ((j * cslope + 32768) >>> 16);
        cx    = cmajor_x ? major : minor;
        cy    = cmajor_x ? minor : major;
        if (coarse14(cx - coarse_origin_x) < -COARSE_HALF || coarse14(cx - coarse_origin_x) >= COARSE_HALF ||
            coarse14(cy - coarse_origin_y) < -COARSE_HALF || coarse14(cy - coarse_origin_y) >= COARSE_HALF)
          break;
        bin = bin_of(j, rstep);
        if (!table_masses(sensor, bin, ray.hit && j == csteps, masses))
          return 1'b0;
        masses = {4'h0, masses[15:12], 4'h0, masses[7:4]};
        coarse_updates.push_back('{coarse_index(cx, cy), {8'h00, masses[11:8], masses[3:0]}});
      end
      return 1'b1;
    endfunction

    // Walk under the current origin and append to the cell histories
    function bit apply_ray(int sensor, ray_t ray, longint now);
      if (!walk(sensor, ray))
        return 1'b0;
      foreach (fine_updates[i]) begin
        if (fine_updates[i].masses != 16'h0000) begin
          history[FINE][sensor][fine_updates[i].index].push_back(fine_updates[i].masses);
          last_touch[FINE][fine_updates[i].index] = now;
        end
      end
      foreach (coarse_updates[i]) begin
        if (coarse_updates[i].masses != 16'h0000) begin
          history[COARSE][sensor][coarse_updates[i].index].push_back(coarse_updates[i].masses);
          last_touch[COARSE][coarse_updates[i].index] = now;
        end
      end
      update_count += fine_updates.size();
      fine_total   += fine_updates.size();
      coarse_total += coarse_updates.size();
      return 1'b1;
    endfunction

    // A beat accepted at a stream port
    function bit accept_beat(int sensor, bit [63:0] beat, bit last, longint now);
      if (last) begin
        if (sensor == RADAR)
          radar_scans++;
        else
          lidar_scans++;
      end
      if (scroll_pending) begin
        deferred_rays.push_back(ray_of_beat(beat));
        deferred_sensor.push_back(sensor);
        return 1'b1;
      end
      return apply_ray(sensor, ray_of_beat(beat), now);
    endfunction

    // ------------------------------------------------------------------------
    // Ego-motion and scroll
    // ------------------------------------------------------------------------
    function void strips(int level, int axis, int old_origin, int new_origin);
      int size;
      int half;
      int delta;
      size  = (level == FINE) ? FINE_SIZE : COARSE_SIZE;
      half  = size / 2;
      delta = new_origin - old_origin;
      if (delta > 0)
        for (int i = 0; i < delta; i++)
          pending_clears.push_back('{level, axis, (old_origin + half + i) & (size - 1)});
      else
        for (int i = 0; i < -delta; i++)
          pending_clears.push_back('{level, axis, (old_origin - half - 1 - i) & (size - 1)});
    endfunction

    // Returns 1 when the word starts a scroll
    function bit accept_ego(bit [31:0] word);
      bit [21:0] next_x;
      bit [21:0] next_y;
      int        delta_x;
      int        delta_y;
      int        old_x;
      int        old_y;
      int        new_x;
      int        new_y;

      next_x  = acc_x + {{6{word[15]}}, word[15:0]};
      next_y  = acc_y + {{6{word[31]}}, word[31:16]};
      acc_x   = next_x;
      acc_y   = next_y;
      delta_x = world16(int'(next_x[21:6]) - int'(origin_x));
      delta_y = world16(int'(next_y[21:6]) - int'(origin_y));
      if (delta_x == 0 && delta_y == 0)
        return 1'b0;

      pending_clears.delete();
      if (abs_of(delta_x) >= FINE_SIZE || abs_of(delta_y) >= FINE_SIZE) begin
        for (int row = 0; row < FINE_SIZE; row++)
          pending_clears.push_back('{FINE, 1, row});
      end else begin
        strips(FINE, 0, 0, delta_x);
        strips(FINE, 1, 0, delta_y);
        foreach (pending_clears[i])
          pending_clears[i].index = (pending_clears[i].index + ((pending_clears[i].axis == 0) ? int'(origin_x) : int'(origin_y))) & 127;
      end

      old_x = coarse_of(int'(origin_x));
      old_y = coarse_of(int'(origin_y));
      new_x = old_x + coarse14(coarse_of(int'(next_x[21:6])) - old_x);
      new_y = old_y + coarse14(coarse_of(int'(next_y[21:6])) - old_y);
      if (abs_of(new_x - old_x) >= COARSE_SIZE || abs_of(new_y - old_y) >= COARSE_SIZE) begin
        for (int row = 0; row < COARSE_SIZE; row++)
          pending_clears.push_back('{COARSE, 1, row});
      end else begin
        strips(COARSE, 0, old_x, new_x);
        strips(COARSE, 1, old_y, new_y);
      end

      old_origin_x   = origin_x;
      old_origin_y   = origin_y;
      origin_x       = next_x[21:6];
      origin_y       = next_y[21:6];
      scroll_pending = 1'b1;
      scroll_count++;
      return 1'b1;
    endfunction

    function bit clear_covers(clear_t strip, int level, int cell_index);
      int size;
      size = (level == FINE) ? FINE_SIZE : COARSE_SIZE;
      if (strip.level != level)
        return 1'b0;
      if (strip.axis == 0)
        return (cell_index % size) == strip.index;
      return (cell_index / size) == strip.index;
    endfunction

    function bit pending_clear_hits(int level, int cell_index);
      foreach (pending_clears[i])
        if (clear_covers(pending_clears[i], level, cell_index))
          return 1'b1;
      return 1'b0;
    endfunction

    // Clears, then the rays that waited behind the ego word
    function bit finish_scroll(longint now);
      int size;
      int cell_index;
      foreach (pending_clears[i]) begin
        size = (pending_clears[i].level == FINE) ? FINE_SIZE : COARSE_SIZE;
        for (int position = 0; position < size; position++) begin
          cell_index = (pending_clears[i].axis == 0) ? position * size + pending_clears[i].index
                                               : pending_clears[i].index * size + position;
          history[pending_clears[i].level][RADAR][cell_index].delete();
          history[pending_clears[i].level][LIDAR][cell_index].delete();
          last_touch[pending_clears[i].level][cell_index] = now;
        end
        clear_count++;
      end
      pending_clears.delete();
      scroll_pending = 1'b0;
      while (deferred_rays.size() > 0) begin
        if (!apply_ray(deferred_sensor.pop_front(), deferred_rays.pop_front(), now))
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Reachable cell values
    // ------------------------------------------------------------------------
    function void next_node_tag();
      if (node_tag == 32'hFFFF_FFFF) begin
        foreach (node_mark[i])
          node_mark[i] = 0;
        node_tag = 0;
      end
      node_tag++;
    endfunction

    function void next_held_tag();
      if (held_tag == 32'hFFFF_FFFF) begin
        foreach (held_mark[i])
          held_mark[i] = 0;
        held_tag = 0;
      end
      held_tag++;
    endfunction

    function void note_held(bit [15:0] value);
      if (held_mark[value] != held_tag) begin
        held_mark[value] = held_tag;
        held_values.push_back(value);
      end
    endfunction

    // Fills final_values and held_values. Returns 0 when a node set grows past SET_LIMIT.
    function bit evaluate(int level, int cell_index);
      int        radar_count;
      int        lidar_count;
      bit [15:0] value;
      bit [15:0] prev_values [$];
      int        prev_start  [$];
      int        prev_count  [$];
      bit [15:0] cur_values  [$];
      int        cur_start   [$];
      int        cur_count   [$];
      int        start;

      search_count++;
      final_values.delete();
      held_values.delete();
      next_held_tag();
      note_held(16'h0000);

      radar_count = history[level][RADAR][cell_index].size();
      lidar_count = history[level][LIDAR][cell_index].size();

      // One sensor alone is exact
      if (radar_count == 0 || lidar_count == 0) begin
        value = 16'h0000;
        foreach (history[level][RADAR][cell_index][i]) begin
          value = combine_level(level, value, history[level][RADAR][cell_index][i]);
          note_held(value);
        end
        foreach (history[level][LIDAR][cell_index][i]) begin
          value = combine_level(level, value, history[level][LIDAR][cell_index][i]);
          note_held(value);
        end
        final_values.push_back(value);
        return 1'b1;
      end

      // Row 0: lidar only
      value = 16'h0000;
      for (int j = 0; j <= lidar_count; j++) begin
        if (j > 0)
          value = combine_level(level, value, history[level][LIDAR][cell_index][j-1]);
        note_held(value);
        prev_start.push_back(prev_values.size());
        prev_count.push_back(1);
        prev_values.push_back(value);
      end

      // Row i adds radar update i-1 from above or lidar update j-1 from the left
      for (int i = 1; i <= radar_count; i++) begin
        cur_values.delete();
        cur_start.delete();
        cur_count.delete();
        for (int j = 0; j <= lidar_count; j++) begin
          next_node_tag();
          start = cur_values.size();
          for (int p = 0; p < prev_count[j]; p++) begin
            value = combine_level(level, prev_values[prev_start[j] + p], history[level][RADAR][cell_index][i-1]);
            if (node_mark[value] != node_tag) begin
              node_mark[value] = node_tag;
              cur_values.push_back(value);
            end
          end
          if (j > 0) begin
            for (int p = 0; p < cur_count[j-1]; p++) begin
              value = combine_level(level, cur_values[cur_start[j-1] + p], history[level][LIDAR][cell_index][j-1]);
              if (node_mark[value] != node_tag) begin
                node_mark[value] = node_tag;
                cur_values.push_back(value);
              end
            end
          end
          cur_start.push_back(start);
          cur_count.push_back(cur_values.size() - start);
          if (cur_values.size() - start > SET_LIMIT) begin
            search_overflow++;
            return 1'b0;
          end
          for (int p = start; p < cur_values.size(); p++)
            note_held(cur_values[p]);
        end
        prev_values = cur_values;
        prev_start  = cur_start;
        prev_count  = cur_count;
      end

      for (int p = 0; p < prev_count[lidar_count]; p++)
        final_values.push_back(prev_values[prev_start[lidar_count] + p]);
      return 1'b1;
    endfunction

    function bit touched_by_both(int level, int cell_index);
      return history[level][RADAR][cell_index].size() > 0 && history[level][LIDAR][cell_index].size() > 0;
    endfunction

    function bit touched(int level, int cell_index);
      return history[level][RADAR][cell_index].size() > 0 || history[level][LIDAR][cell_index].size() > 0;
    endfunction

  endclass

endpackage
