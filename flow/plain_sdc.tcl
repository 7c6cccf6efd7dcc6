# ============================================================================
# plain_sdc.tcl : mode constraints with the port budgets resolved
# ============================================================================
source flow/common.tcl

set corner $::env(CORNER)
set output $::env(PLAIN_SDC)
if { [info exists ::env(VIEW_THREADS)] } {
  set_thread_count $::env(VIEW_THREADS)
}

# ------------------------------------------------------------------ Layout
# One corner a session, with sign-off's extraction of that corner, because
# the register nearest the mean clock arrival differs between corners.
read_db $build_dir/final.odb
read_timing [list $corner]
read_spef $::env(SPEF_DIR)/[dict get $corner_cells $corner].spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# ------------------------------------------------------------------ Output
# write_sdc gives no units, and its values are in those of the cell Liberty
# read first (ns and pF).
set written $output.tmp
write_sdc -no_timestamp -digits 6 $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written

set handle [open $output w]
puts $handle "# Written by flow/plain_sdc.tcl from [file tail $::env(SDC_FILE)] on the final"
puts $handle "# database of $design at the $corner corner.  Each port budget names the"
puts $handle "# register clock pin nearest the mean clock arrival at this corner."
puts $handle "set_units -time ns -capacitance pF"
puts -nonewline $handle $text
close $handle
utl::info FLW 75 "[file tail $output] written"
