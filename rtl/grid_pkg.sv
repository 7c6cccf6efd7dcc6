// ============================================================================
// grid_pkg.sv : shared sizes and field layouts of the grid fuser
// ============================================================================
package grid_pkg;

  // Sizing
  localparam int LANES         = 2;
  localparam int TILES         = 4;
  localparam int SCAN_CHAINS   = 12;
  localparam int TILE_CHAINS   = 2;

  // Fine map
  localparam int FINE_BITS     = 7;
  localparam int FINE_CELL_W   = 16;
  localparam int TILE_CELL_W   = 12;
  localparam int BANK_ADDR_W   = 9;
  localparam int MASS_W        = 8;
  localparam int MASS_FULL     = 255;
  localparam int MASS_LIMIT    = 251;

  // Coarse map
  localparam int COARSE_BITS   = 6;
  localparam int CMASS_W       = 4;
  localparam int CMASS_FULL    = 15;
  localparam int CMASS_LIMIT   = 14;

  // Stream beat fields
  localparam int COORD_W       = 12;
  localparam int WORLD_W       = 16;

  // Sensor model table
  localparam int TABLE_ADDR_W  = 8;

endpackage
