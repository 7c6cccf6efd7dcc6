# ============================================================================
# views.tcl : abstract and timing views of a routed level
# ============================================================================
source flow/common.tcl

set view $::env(VIEW)
set view_dir $build_dir
if { [info exists ::env(VIEW_DIR)] } {
  set view_dir $::env(VIEW_DIR)
}
if { [info exists ::env(VIEW_THREADS)] } {
  set_thread_count $::env(VIEW_THREADS)
}
file mkdir $view_dir
read_db $build_dir/final.odb

# ------------------------------------------------------------------ Antenna areas
# Gate and diffusion area of every pin of the LEFs' macros, in the OXIDE1
# model.  A pin with entries on several layers counts its largest, as
# check_antennas does.
proc lef_antenna_areas { files } {
  set areas [dict create]
  foreach file $files {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set macro ""
    set pin ""
    set model OXIDE1
    foreach line $lines {
      if { [regexp {^\s*MACRO\s+(\S+)} $line -> macro] } {
        set pin ""
        dict set areas $macro {}
      } elseif { $macro != "" && $pin == "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
        set model OXIDE1
        dict set areas $macro $pin {gate 0.0 diff 0.0}
      } elseif { $pin != "" && [regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> name] } {
        set model $name
      } elseif { $pin != "" && $model == "OXIDE1"
                 && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([-+0-9.eE]+)} $line -> kind value] } {
        set key [string tolower $kind]
        set old [dict get $areas $macro $pin $key]
        dict set areas $macro $pin $key [expr {max($old, $value)}]
      } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] } {
        if { $name == $pin } {
          set pin ""
        } elseif { $name == $macro } {
          set macro ""
        }
      }
    }
  }
  return $areas
}

# A hardened block whose LEF has no antenna area at all would count as no
# gate, so it stops the view instead.
proc check_block_areas { areas } {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { ![$master isBlock] } {
        continue
      }
      set name [$master getName]
      if { ![dict exists $areas $name] } {
        continue
      }
      set total 0.0
      dict for {pin values} [dict get $areas $name] {
        set total [expr {$total + [dict get $values gate] + [dict get $values diff]}]
      }
      if { $total == 0.0 } {
        utl::error FLW 72 "the LEF of $name carries no antenna areas"
      }
    }
  }
}

# Sums over every instance pin on the net of each block pin
proc pin_antenna_areas { areas } {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if { $net != "NULL" } {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if { ![dict exists $areas [$master getName] $pin] } {
          if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
            continue
          }
          utl::error FLW 73 "no LEF gives the antenna areas of [$master getName]/$pin"
        }
        set gate [expr {$gate + [dict get $areas [$master getName] $pin gate]}]
        set diff [expr {$diff + [dict get $areas [$master getName] $pin diff]}]
      }
    }
    dict set found [$bterm getName] [list $gate $diff]
  }
  return $found
}

# ------------------------------------------------------------------ Abstract
# Metal1 up to the layer below the supply pins is obstructed whole.  The
# supply pin layer carries only the straps, which are pins, so the level
# above can route over the rest.
if { $view == "lef" } {
  set lefs [list $platform/lef/sg13g2_stdcell.lef {*}[lsort [glob $kit_dir/lef/*.lef]]]
  if { [info exists ::env(BLOCK_LEFS)] } {
    lappend lefs {*}$::env(BLOCK_LEFS)
  } elseif { [info exists ::env(TILE_DIR)] } {
    lappend lefs $::env(TILE_DIR)/grid_tile.lef
  }
  set areas [lef_antenna_areas $lefs]
  check_block_areas $areas
  set pin_areas [pin_antenna_areas $areas]

  set raw $view_dir/${design}_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set handle [open $raw]
  set text [read $handle]
  close $handle

  set kept {}
  set in_obstruction 0
  set layer ""
  set dropped 0
  set pin ""
  set annotated 0
  foreach line [split $text \n] {
    if { [regexp {^\s*PIN\s+(\S+)} $line -> name] && !$in_obstruction } {
      set pin $name
    } elseif { $pin != "" && [regexp {^\s*PORT\s*$} $line] } {
      if { [dict exists $pin_areas $pin] } {
        lassign [dict get $pin_areas $pin] gate diff
        lappend kept [format "    ANTENNADIFFAREA %.4f ;" $diff]
        lappend kept "    ANTENNAMODEL OXIDE1 ;"
        lappend kept [format "      ANTENNAGATEAREA %.4f ;" $gate]
        incr annotated
      }
      set pin ""
    } elseif { [regexp {^\s*OBS\s*$} $line] } {
      set in_obstruction 1
    } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
      set in_obstruction 0
    } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
      if { $layer == $pdn_pin_layer } {
        continue
      }
    } elseif { $in_obstruction && $layer == $pdn_pin_layer } {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if { $annotated != [dict size $pin_areas] } {
    utl::error FLW 74 "$annotated of [dict size $pin_areas] signal pins given antenna areas"
  }
  set handle [open $view_dir/$design.lef w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file delete $raw
  utl::info FLW 70 "abstract written, $dropped $pdn_pin_layer obstruction shapes left out"
  utl::info FLW 71 "$annotated signal pins given antenna areas"
  exit
}

# ------------------------------------------------------------------ Timing
# One corner a session, because with several loaded every view takes the
# slow clock-to-output.  Drivers are left out of the SDC, because the model
# would count the driving cell into every arc.
read_timing [list $view]
read_wire_rc [list $view]

# Capacitance is scaled for the corner as sign-off scales its extraction.
# Given a folder of sign-off's extraction, the view reads that instead.
if { [info exists ::env(VIEW_SPEF_DIR)] } {
  read_spef $::env(VIEW_SPEF_DIR)/[dict get $corner_cells $view].spef
} else {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set scale [dict get $corner_capacitance $view]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $view_dir/${design}_$view.spef
  read_spef $view_dir/${design}_$view.spef
}
set ::sdc_without_drivers 1
set ::clock_tree_built 1

# The top's SDC has no switch for its drivers, so set_driving_cell does
# nothing while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_clock_latency -source 0 [all_clocks]

# Register insertion delay, which the top offsets the tile clock pins by
if { $view == "slow" } {
  source /opt/signoff/sdc.tcl
  set handle [open $view_dir/${design}_insertion.txt w]
  puts $handle [format "%.3f" [mean_clock_arrival clk_map]]
  close $handle
}
write_timing_model -library_name ${design}_$view -cell_name $design \
  $view_dir/${design}_$view.lib
