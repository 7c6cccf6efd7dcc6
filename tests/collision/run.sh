#!/usr/bin/env bash
# ============================================================================
# run.sh : testbenches with the bank collision check, RTL or netlists
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=grid_tile
rtl=$root/rtl
netlists=()
work=$root/build/sims/collision
tests=
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

usage() {
  echo "usage: $0 [-l grid_tile|grid_fuser] [-r rtl_dir | -n netlist ...] [-o work_dir] [-t 'test=name +seed=n;...']" >&2
  echo "       a top netlist takes the tile's netlist as a second -n" >&2
  exit 2
}

while getopts "l:r:n:o:t:h" option; do
  case "$option" in
    l) level=$OPTARG ;;
    r) rtl=$(realpath "$OPTARG") ;;
    n) netlists+=("$(realpath "$OPTARG")") ;;
    o) work=$(realpath -m "$OPTARG") ;;
    t) tests=$OPTARG ;;
    *) usage ;;
  esac
done

# ----------------------------------------------------------------------------
# Benches by level
# ----------------------------------------------------------------------------
case "$level" in
  grid_tile)
    top=grid_tile_tb
    bench=(model/grid_model_pkg.sv tb/tile_cases_pkg.sv tb/sram_collision_check.sv tb/grid_tile_tb.sv)
    default_tests="test=order +seed=1;test=hold +seed=2;test=combine +seed=3;test=random +seed=4"
    ;;
  grid_fuser)
    top=grid_fuser_tb
    bench=(model/grid_model_pkg.sv tb/grid_tb_pkg.sv tb/sram_collision_check.sv tb/grid_fuser_tb.sv)
    default_tests="test=hazard +seed=5;test=scroll +seed=4;test=mixed +seed=12"
    ;;
  *) usage ;;
esac
tests=${tests:-$default_tests}

models=()
for name in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
            RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  models+=("$kit/sg13g2_sram/verilog/$name.v")
done
for file in "${models[@]}"; do
  [[ -f $file ]] || { echo "FAIL: missing $file"; exit 2; }
done
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# ----------------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------------
# A netlist's cells become Yosys primitives from the Liberty functions, with
# no delay, and a top netlist is flattened together with its tile's. The clock
# gate has no function there and takes its own model in both views, and the
# macros stay instances of the kit's model, where the check is bound.
if (( ${#netlists[@]} > 0 )); then
  [[ -f $cell_lib ]] || { echo "FAIL: missing $cell_lib"; exit 2; }
  reads=
  for file in "${netlists[@]}"; do
    [[ -f $file ]] || { echo "FAIL: missing $file"; exit 2; }
    reads="$reads read_verilog -sv $file;"
  done
  yosys -q -l "$work/flatten.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir $cell_lib; $reads
    hierarchy -top $level; flatten; opt_clean; write_verilog -noattr $work/${level}_sim.v" || {
      echo "FAIL: netlist flattening, see $work/flatten.log"
      exit 2
    }
  sources=(rtl/grid_pkg.sv "$work/${level}_sim.v")
  starts=(1 2 2)
else
  sources=()
  for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
                  "$root/designs/$level.json"); do
    sources+=("$rtl/${file#rtl/}")
  done
  starts=(2)
fi

verilator --binary --timing -j 4 -O1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module "$top" --Mdir "$work/obj" -o "$top" \
  "${models[@]}" tb/clock_gate_cell.sv "${sources[@]}" "${bench[@]}" > "$work/build.log" 2>&1 || {
    echo "FAIL: build, see $work/build.log"
    exit 2
  }

# ----------------------------------------------------------------------------
# Runs, from all ones and from random starts on a netlist
# ----------------------------------------------------------------------------
status=0
count=0
IFS=';' read -r -a runs <<< "$tests"
for run in "${runs[@]}"; do
  name=${run%% *}
  name=${name#test=}
  for (( i = 0; i < ${#starts[@]}; i++ )); do
    count=$((count + 1))
    log=$work/$name.$i.log
    # shellcheck disable=SC2086
    timeout 600 "$work/obj/$top" +$run +period_ns=8.47 +verilator+seed+$count \
      +verilator+rand+reset+${starts[$i]} > "$log" 2>&1
    code=$?
    if (( code == 0 )) && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      echo "PASS  $name start=${starts[$i]}"
    else
      echo "FAIL  $name start=${starts[$i]} exit $code: $(grep -m 1 'BENCH FAIL\|%Error' "$log" | cut -c1-400)"
      status=1
    fi
  done
done
exit $status
