# ============================================================================
# shrink_core.tcl : tile floorplan with a core 5% narrower
# ============================================================================

set source_dir $::env(SOURCE_DIR)
set case_dir   $::env(CASE_DIR)

file mkdir $case_dir
read_db $source_dir/2_floorplan.odb
set block [ord::get_db_block]

# East edge of the core moved in by a twentieth of its width
set core [$block getCoreArea]
set east [expr {[$core xMax] - [$core dx] / 20}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $east [$core yMax]]
puts "shrink_core: core east edge moved from [$core xMax] to $east"

write_db $case_dir/2_floorplan.odb
