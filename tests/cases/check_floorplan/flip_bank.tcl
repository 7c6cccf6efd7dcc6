# ============================================================================
# flip_bank.tcl : placed tile with one north bank mirrored
# ============================================================================

set source_dir $::env(SOURCE_DIR)
set case_dir   $::env(CASE_DIR)

file mkdir $case_dir
file copy -force $source_dir/2_floorplan.odb $case_dir/2_floorplan.odb

read_db $source_dir/4_gpl.odb
set block [ord::get_db_block]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

# North bank nearest the west edge, turned to MX in place
set flipped ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $die_middle} continue
  if {$flipped eq "" || [$box xMin] < [[$flipped getBBox] xMin]} {
    set flipped $inst
  }
}
if {$flipped eq ""} {
  puts "flip_bank: no north bank in $source_dir/4_gpl.odb"
  exit 1
}
set location [$flipped getLocation]
$flipped setPlacementStatus PLACED
$flipped setOrient MX
$flipped setLocation {*}$location
puts "flip_bank: [$flipped getName] set to MX"

write_db $case_dir/4_gpl.odb
