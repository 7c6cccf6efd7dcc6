# ============================================================================
# grid_fuser_compact.tcl : flow settings of the compact derivative
# ============================================================================

# The released top's settings, with the outline below in place of the one
# that the strip's utilization sets there
source flow/settings/grid_fuser.tcl

# ------------------------------------------------------------------ Floorplan
# 742 rows are the most whose 1.3:1 die stays within the derivative's
# 10,400,000 um2: 3675.84 x 2827.44 um.  743 rows would give 10,420,702 um2.
set core_rows             742

# The columns beside the cluster stay free of the top's cells, which the
# strip and the row above the cluster hold at 47% of their free area
# at the floorplan.
set column_blockages      1

# Tiles and the top's macros in R0, every pin row facing the logic above it
set tile_orientation      R0
set macro_orientation     R0
