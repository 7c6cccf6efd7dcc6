# ============================================================================
# synth.tcl : Yosys synthesis at the slow corner
# ============================================================================
yosys -import

source flow/settings/$::env(DESIGN).tcl
set build_dir $::env(BUILD_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Cells that synthesis must leave alone: clock gates and hold cells are
# instantiated by hand, scan flops come in at the floorplan and the delay
# cells are kept for hold repair.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_antennanp sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# ------------------------------------------------------------------ Read
read_liberty -lib -overwrite $cell_lib
foreach lib [glob $::env(KIT_DIR)/lib/*_slow_1p08V_125C.lib] {
  read_liberty -lib -overwrite $lib
}

set slang_args [list -D SYNTHESIS --top $design]
if { $synth_kept_units != {} } {
  lappend slang_args --keep-hierarchy
}
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# slang hands every parameter of a black box to its instances.  The hardened
# block is built with its defaults, so the netlist must name none.
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# ------------------------------------------------------------------ Units
# The listed units stay modules until mapping is done, so that their cells
# carry the unit's instance path and placement can find them by it.  Every
# other module is flattened into its parent.
foreach unit $synth_kept_units {
  setattr -mod -set keep_hierarchy 1 $unit\$*
}

# ------------------------------------------------------------------ Generic
# The generic ABC pass inside synth is skipped: on the tile it ran for twenty
# minutes, and the Liberty mapping below covers the same logic in one.
synth -flatten -noabc -top $design
opt_clean -purge

# Register names follow the RTL so that equivalence and scan checks can
# match flops by name.  Inside a kept unit a register takes the name that it
# has in that unit, not that of a net that it drives outside.
splitnets
yosys rename -wire t:*DFF*

# ------------------------------------------------------------------ Map
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# The delay-oriented script; its buffers are removed again at the floorplan.
set abc_constraints $build_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args \
  -constr $abc_constraints -D [expr {round($clock_period_ns * 1000)}]

# Cells of a kept unit get public names before the unit is flattened, so that
# its instance path stays in their names.
foreach unit $synth_kept_units {
  yosys rename -enumerate -pattern cell_% $unit\$*/t:*
  setattr -mod -unset keep_hierarchy $unit\$*
}
flatten
opt_clean -purge

splitnets
opt_clean -purge
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# ------------------------------------------------------------------ Check
check -assert -mapped
tee -o $build_dir/synth_stat.json stat -json -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
