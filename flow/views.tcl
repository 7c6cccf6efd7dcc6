# ============================================================================
# views.tcl : abstract and timing views of the routed tile
# ============================================================================
source flow/common.tcl

set view $::env(VIEW)
read_db $build_dir/final.odb

# ------------------------------------------------------------------ Abstract
# Metal1 to Metal5 are obstructed whole.  TopMetal1 carries only the supply
# straps, which are pins, so the top can route over the rest of the tile.
if { $view == "lef" } {
  set raw $build_dir/grid_tile_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set handle [open $raw]
  set text [read $handle]
  close $handle

  set kept {}
  set in_obstruction 0
  set layer ""
  set dropped 0
  foreach line [split $text \n] {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obstruction 1
    } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
      set in_obstruction 0
    } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
      if { $layer == "TopMetal1" } {
        continue
      }
    } elseif { $in_obstruction && $layer == "TopMetal1" } {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set handle [open $build_dir/grid_tile.lef w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file delete $raw
  utl::info FLW 70 "abstract written, $dropped TopMetal1 obstruction shapes left out"
  exit
}

# ------------------------------------------------------------------ Timing
# One corner a session, because with several loaded every view takes the
# slow clock-to-output.  Drivers are left out of the SDC, because the model
# would count the driving cell into every arc.
read_timing [list $view]
read_wire_rc [list $view]

# Capacitance is scaled for the corner as sign-off scales its extraction.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set scale [dict get $corner_capacitance $view]
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $build_dir/grid_tile_$view.spef
read_spef $build_dir/grid_tile_$view.spef
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_clock_latency -source 0 [all_clocks]

# Register insertion delay, which the top offsets the tile clock pins by
if { $view == "slow" } {
  source /opt/signoff/sdc.tcl
  set handle [open $build_dir/grid_tile_insertion.txt w]
  puts $handle [format "%.3f" [mean_clock_arrival clk_map]]
  close $handle
}
write_timing_model -library_name grid_tile_$view -cell_name $design \
  $build_dir/grid_tile_$view.lib
