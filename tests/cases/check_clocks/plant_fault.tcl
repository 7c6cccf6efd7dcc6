# ============================================================================
# plant_fault.tcl : clock tree fault in a database copy
# ============================================================================

set source_db $::env(SOURCE_DB)
set case_db   $::env(CASE_DB)
set fault     $::env(FAULT)
set weakest   sg13g2_buf_1

file mkdir [file dirname $case_db]
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock buffers
# ----------------------------------------------------------------------------
# Buffers reached from the clk_map port through buffers alone, each with the
# sinks and the half perimeter of the net it drives.  The register tree is
# kept apart from the branches to the macros.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set buffers {}
set children [dict create]
set feeds_macro [dict create]
set queue [list [[$block findBTerm clk_map] getNet]]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out [output_net $inst]
    if {$out eq "NULL"} continue
    set xs {}
    set ys {}
    set sinks {}
    foreach load [$out getITerms] {
      lassign [$load getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
      if {[$load isInputSignal]} {
        lappend sinks [$load getInst]
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set leaf 1
    foreach sink $sinks {
      if {[string match sg13g2_buf_* [[$sink getMaster] getName]]} {
        set leaf 0
        dict lappend children [$inst getName] [$sink getName]
      } elseif {[[$sink getMaster] isBlock]} {
        dict set feeds_macro [$inst getName] 1
      }
    }
    lappend buffers [list [$inst getName] $span [llength $sinks] $leaf]
    lappend queue $out
  }
}

# A buffer feeds a macro when any buffer below it does
proc feeds_macro {name} {
  if {[dict exists $::feeds_macro $name]} {
    return [dict get $::feeds_macro $name]
  }
  set found 0
  if {[dict exists $::children $name]} {
    foreach child [dict get $::children $name] {
      if {[feeds_macro $child]} {
        set found 1
      }
    }
  }
  dict set ::feeds_macro $name $found
  return $found
}
if {![llength $buffers]} {
  puts "plant_fault: no clock buffer found from clk_map in $source_db"
  exit 1
}

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
if {$fault eq "weak_buffer"} {
  # The register tree buffer with the widest net, so that its slew shows at
  # every corner
  set register_tree [lmap entry $buffers {
    if {[feeds_macro [lindex $entry 0]]} continue
    set entry
  }]
  lassign [lindex [lsort -real -decreasing -index 1 [lsort -index 0 $register_tree]] 0] name span sinks
  set inst [$block findInst $name]
  set before [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $weakest]
  puts [format "plant_fault: weak_buffer %s %s to %s, driving %d sinks over %.0f um" \
    $name $before $weakest $sinks $span]
} elseif {$fault eq "no_driver"} {
  # The leaf buffer with the most register sinks loses its instance
  set leaves [lsearch -all -inline -exact -index 3 $buffers 1]
  lassign [lindex [lsort -integer -decreasing -index 2 [lsort -index 0 $leaves]] 0] name span sinks
  set inst [$block findInst $name]
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  puts [format "plant_fault: no_driver %s removed, net %s left with %d sinks" $name [$net getName] $sinks]
} else {
  puts "plant_fault: unknown fault $fault (weak_buffer or no_driver)"
  exit 1
}

write_db $case_db
