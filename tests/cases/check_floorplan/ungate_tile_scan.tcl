# ============================================================================
# ungate_tile_scan.tcl : placed top with one tile's scan gate on scan_en
# ============================================================================

set source_dir $::env(SOURCE_DIR)
set case_dir   $::env(CASE_DIR)

file mkdir $case_dir
file copy -force $source_dir/2_floorplan.odb $case_dir/2_floorplan.odb

read_db $source_dir/5_place.odb
set block [ord::get_db_block]

# The first two-input gate after u_tile0's scan_out[0], through buffers
set net [[[$block findInst u_tile0] findITerm {scan_out[0]}] getNet]
set gate ""
for {set depth 0} {$depth < 8 && $gate eq ""} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_n?and2_} $master]} {
      set gate $iterm
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set net $next
}
if {$gate eq ""} {
  puts "ungate_tile_scan: no gate after u_tile0/scan_out\[0\] in $source_dir/5_place.odb"
  exit 1
}

# Its other input moves from the scan_mode tree to scan_en
set inst [$gate getInst]
set other [$inst findITerm [expr {[[$gate getMTerm] getName] eq "A" ? "B" : "A"}]]
$other disconnect
$other connect [[$block findBTerm scan_en] getNet]
puts "ungate_tile_scan: [$inst getName]/[[$other getMTerm] getName] moved to scan_en"

write_db $case_dir/5_place.odb
