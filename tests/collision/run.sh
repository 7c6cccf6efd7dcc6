#!/usr/bin/env bash
# ============================================================================
# run.sh : tile testbench with the bank collision check, RTL or netlist
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
netlist=
work=$root/build/sims/collision
tests="order hold combine random"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

usage() {
  echo "usage: $0 [-r rtl_dir | -n netlist] [-o work_dir] [-t 'tests']" >&2
  exit 2
}

while getopts "r:n:o:t:h" option; do
  case "$option" in
    r) rtl=$(realpath "$OPTARG") ;;
    n) netlist=$(realpath "$OPTARG") ;;
    o) work=$(realpath -m "$OPTARG") ;;
    t) tests=$OPTARG ;;
    *) usage ;;
  esac
done

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench=(model/grid_model_pkg.sv tb/tile_cases_pkg.sv tb/sram_collision_check.sv tb/grid_tile_tb.sv)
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
# no delay. The clock gate has no function there and takes its own model in
# both views, and the macros stay instances of the kit's model, where the
# check is bound.
if [[ -n $netlist ]]; then
  [[ -f $netlist && -f $cell_lib ]] || { echo "FAIL: missing $netlist or $cell_lib"; exit 2; }
  yosys -q -l "$work/flatten.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir $cell_lib;
    read_verilog -sv $netlist; hierarchy -top grid_tile; flatten; opt_clean;
    write_verilog -noattr $work/grid_tile_sim.v" || { echo "FAIL: netlist flattening, see $work/flatten.log"; exit 2; }
  sources=(rtl/grid_pkg.sv "$work/grid_tile_sim.v")
  starts=(1 2 2)
else
  sources=()
  for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
                  "$root/designs/grid_tile.json"); do
    sources+=("$rtl/${file#rtl/}")
  done
  starts=(2)
fi

verilator --binary --timing -j 4 -O1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module grid_tile_tb --Mdir "$work/obj" -o grid_tile_tb \
  "${models[@]}" tb/clock_gate_cell.sv "${sources[@]}" "${bench[@]}" > "$work/build.log" 2>&1 || {
    echo "FAIL: build, see $work/build.log"
    exit 2
  }

# ----------------------------------------------------------------------------
# Runs, from all ones and from random starts on a netlist
# ----------------------------------------------------------------------------
status=0
seed=0
for test in $tests; do
  seed=$((seed + 1))
  for (( i = 0; i < ${#starts[@]}; i++ )); do
    log=$work/$test.$i.log
    timeout 300 "$work/obj/grid_tile_tb" +test="$test" +seed=$seed +period_ns=8.47 \
      +verilator+seed+$((seed * 10 + i)) +verilator+rand+reset+${starts[$i]} > "$log" 2>&1
    code=$?
    if (( code == 0 )) && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      echo "PASS  $test start=${starts[$i]}"
    else
      echo "FAIL  $test start=${starts[$i]} exit $code: $(grep -m 1 'BENCH FAIL\|%Error' "$log" | cut -c1-400)"
      status=1
    fi
  done
done
exit $status
