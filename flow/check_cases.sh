#!/usr/bin/env bash
# ============================================================================
# check_cases.sh : flow checks against planted faults
# ============================================================================
set -euo pipefail

source_dir=build/grid_tile
cases=build/flow_cases
rm -rf "$cases"
mkdir -p "$cases"
export DESIGN=grid_tile KIT_DIR=build/kit SDC_FILE=constraints/grid_tile.sdc
openroad_run="openroad -no_init -no_splash -exit"
failed=0

# Each case must stop, and with the message that its fault should raise.
expect_failure() {
  local name=$1 message=$2
  shift 2
  if "$@" > "$cases/$name.log" 2>&1; then
    echo "FAIL  $name: the fault went through"
    failed=1
  elif ! grep -q -- "$message" "$cases/$name.log"; then
    echo "FAIL  $name: stopped, but without $message"
    failed=1
  else
    echo "PASS  $name: stopped with $message"
  fi
}

case_dir() {
  mkdir -p "$cases/$1/reports"
  echo "$cases/$1"
}

# ------------------------------------------------------------------ SDC
dir=$(case_dir sdc_unmatched)
cp "$source_dir/synth.v" "$dir/"
{ cat constraints/grid_tile.sdc; echo "set_false_path -from [get_ports no_such_port]"; } > "$dir/bad.sdc"
expect_failure sdc_unmatched FLW-0002 \
  env BUILD_DIR="$dir" SDC_FILE="$dir/bad.sdc" $openroad_run flow/floorplan.tcl

dir=$(case_dir sdc_unconstrained)
cp "$source_dir/synth.v" "$dir/"
echo "create_clock -name clk_map -period 8.47 [get_ports clk_map]" > "$dir/bad.sdc"
expect_failure sdc_unconstrained FLW-0003 \
  env BUILD_DIR="$dir" SDC_FILE="$dir/bad.sdc" $openroad_run flow/floorplan.tcl

# ------------------------------------------------------------------ Kit
dir=$(case_dir kit_withdrawn)
sed '0,/RM_IHPSG13_2P_512x32_c2_bm_bist/s//RM_IHPSG13_2P_1024x32_c2_bm_bist/' \
  "$source_dir/synth.v" > "$dir/synth.v"
expect_failure kit_withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist \
  env BUILD_DIR="$dir" $openroad_run flow/floorplan.tcl

# ------------------------------------------------------------------ Macros
dir=$(case_dir macro_overlap)
cat > "$dir/case.tcl" <<'TCL'
source flow/common.tcl
load_checkpoint build/grid_tile/2_floorplan.odb {slow}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set first [lindex $banks 0]
lassign [$first getLocation] x y
set moved [lindex $banks 1]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 100000}] $y
$moved setPlacementStatus LOCKED
check_macros
TCL
expect_failure macro_overlap FLW-0014 env BUILD_DIR="$dir" $openroad_run "$dir/case.tcl"

dir=$(case_dir macro_outside)
sed 's/\[expr {$x + 100000}\] $y/[expr {$x - 20000}] $y/' "$cases/macro_overlap/case.tcl" > "$dir/case.tcl"
sed -i 's/^set moved \[lindex $banks 1\]/set moved $first/' "$dir/case.tcl"
expect_failure macro_outside FLW-0014 env BUILD_DIR="$dir" $openroad_run "$dir/case.tcl"

# ------------------------------------------------------------------ Supplies
dir=$(case_dir supply_floating)
grep -v 'VDDARRAY' flow/pdn.tcl > "$dir/pdn.tcl"
cp "$source_dir/2_floorplan.odb" "$dir/"
expect_failure supply_floating FLW-0041 env BUILD_DIR="$dir" $openroad_run "$dir/pdn.tcl"

dir=$(case_dir grid_open)
sed 's|^source flow/pdn_$design.tcl|source '"$dir"'/grid.tcl|' flow/pdn.tcl > "$dir/pdn.tcl"
sed '/^define_pdn_grid -name banks/,$d' flow/pdn_grid_tile.tcl > "$dir/grid.tcl"
cp "$source_dir/2_floorplan.odb" "$dir/"
expect_failure grid_open PSM-0069 env BUILD_DIR="$dir" $openroad_run "$dir/pdn.tcl"

# ------------------------------------------------------------------ Stamps
dir=$(case_dir stamp)
echo one > "$dir/input"
echo out > "$dir/output"
flow/stamp.sh check "$dir/output" "$dir/input" > /dev/null || flow/stamp.sh write "$dir/output"
touch -d '2001-01-01' "$dir/input"
if flow/stamp.sh check "$dir/output" "$dir/input" > /dev/null; then
  echo "PASS  stamp_date: a new date alone left the output current"
else
  echo "FAIL  stamp_date: a new date alone made the output stale"
  failed=1
fi
echo two > "$dir/input"
if flow/stamp.sh check "$dir/output" "$dir/input" > /dev/null; then
  echo "FAIL  stamp_content: new content left the output current"
  failed=1
else
  echo "PASS  stamp_content: new content made the output stale"
fi

exit $failed
