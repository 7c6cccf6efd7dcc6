# ============================================================================
# move_tile.tcl : top database with the north-east tile 5 um east
# ============================================================================

set source_db $::env(SOURCE_DB)
set case_db   $::env(CASE_DB)

file mkdir [file dirname $case_db]
read_db $source_db
set block [ord::get_db_block]
set shift [expr {5 * [$block getDbUnitsPerMicron]}]

set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grid_tile"} continue
  set box [$inst getBBox]
  if {$moved eq "" || [$box xMin] + [$box yMin] > [[$moved getBBox] xMin] + [[$moved getBBox] yMin]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  puts "move_tile: no grid_tile instance in $source_db"
  exit 1
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $shift}] $y
puts "move_tile: [$moved getName] moved 5 um east"

write_db $case_db
