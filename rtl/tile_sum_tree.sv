// ============================================================================
// tile_sum_tree.sv : carry-save adder tree with final carry adder
// ============================================================================
module tile_sum_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [1:0][WIDTH-1:0]      sum_rows,
  output logic [WIDTH-1:0]           sum
);

  function automatic int next_count(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int count_at(input int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = next_count(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // --------------------------------------------------------------------------
  // Carry-save reduction to two rows
  // --------------------------------------------------------------------------

  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int COUNT  = count_at(k);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = count_at(k + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level_rows[k][3*g];
      assign b = level_rows[k][3*g+1];
      assign c = level_rows[k][3*g+2];

      assign level_rows[k+1][2*g]   = a ^ b ^ c;
      assign level_rows[k+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level_rows[k+1][r-GROUPS] = level_rows[k][r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign level_rows[k+1][r] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Carry-propagate adder
  // --------------------------------------------------------------------------

  // The two rows also leave the tree, for users that resolve the carries
  // in their own way. The adder is a Kogge-Stone prefix, because the
  // default adder of synthesis is built as Brent-Kung.
  localparam int PREFIX_LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;
  int               distance;

  assign sum_rows[0] = level_rows[LEVELS][0];
  assign sum_rows[1] = level_rows[LEVELS][1];
  assign propagate   = sum_rows[0] ^ sum_rows[1];

  always_comb begin
    group_generate  = sum_rows[0] & sum_rows[1];
    group_propagate = propagate;
    for (int level = 0; level < PREFIX_LEVELS; level++) begin
      distance = 1 << level;
      for (int i = WIDTH - 1; i >= distance; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
      end
    end
  end

  assign sum = propagate ^ {group_generate[WIDTH-2:0], 1'b0};

endmodule
