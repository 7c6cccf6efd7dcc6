#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the exhaustive combine comparison
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
stride=1
procs=8
model="$root/model/grid_model_pkg.sv"
rtl="$root/rtl"
out="$root/build/tb/combine"

usage() {
  echo "usage: $0 [-s cell_stride] [-j processes] [-m model_pkg.sv] [-r rtl_dir] [-o build_dir]" >&2
  exit 2
}

while getopts "s:j:m:r:o:h" option; do
  case "$option" in
    s) stride=$OPTARG ;;
    j) procs=$OPTARG ;;
    m) model=$(realpath "$OPTARG") ;;
    r) rtl=$(realpath "$OPTARG") ;;
    o) out=$OPTARG ;;
    *) usage ;;
  esac
done

status=0
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Build one comparison per level
# ----------------------------------------------------------------------------
build() {
  local level=$1
  local file
  for file in "$model" "$rtl/grid_pkg.sv" "$rtl/mass_combine_$level.sv"; do
    if [[ ! -f "$file" ]]; then
      echo "FAIL: missing $file" >&2
      return 1
    fi
  done
  verilator --cc --exe --build -j 3 -O3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module combine_check --prefix Vcombine_check --Mdir "$out/$level" -o combine_check \
    -y "$rtl" "$rtl/grid_pkg.sv" "$model" \
    "$root/tests/combine/combine_${level}_check.sv" "$root/tests/combine/combine_main.cpp" \
    > "$out/$level.build.log" 2>&1 || {
      echo "FAIL: $level build, see $out/$level.build.log" >&2
      grep -m 3 '%Error' "$out/$level.build.log" >&2
      return 1
    }
}

fine_built=1
coarse_built=1
build fine || { fine_built=0; status=1; }
build coarse || { coarse_built=0; status=1; }

# ----------------------------------------------------------------------------
# Run, the fine cells split by range
# ----------------------------------------------------------------------------
fine_count=$(( 252 * 253 / 2 ))
chunk=$(( (fine_count + procs - 1) / procs ))
expected_fine=0
logs=()
pids=()
if (( fine_built )); then
  for (( p = 0; p < procs; p++ )); do
    first=$(( p * chunk ))
    last=$(( first + chunk > fine_count ? fine_count : first + chunk ))
    (( last > first )) || continue
    expected_fine=$(( expected_fine + (last - first + stride - 1) / stride * 65536 ))
    "$out/fine/combine_check" +first=$first +last=$last +stride=$stride > "$out/fine$p.log" 2>&1 &
    pids+=($!)
    logs+=("$out/fine$p.log")
  done
fi
if (( coarse_built )); then
  "$out/coarse/combine_check" > "$out/coarse.log" 2>&1 &
  pids+=($!)
  logs+=("$out/coarse.log")
fi

for (( i = 0; i < ${#pids[@]}; i++ )); do
  if ! wait "${pids[$i]}"; then
    echo "FAIL: ${logs[$i]} ended with an error" >&2
    status=1
  fi
done

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
fine=0
coarse=0
mismatches=0
for log in "${logs[@]}"; do
  line=$(grep -E '^COMBINE ' "$log" || true)
  if [[ -z "$line" ]]; then
    echo "FAIL: no summary in $log" >&2
    status=1
    continue
  fi
  read -r -a words <<< "$line"
  if [[ ${words[1]} == fine ]]; then
    fine=$(( fine + words[9] ))
  else
    coarse=$(( coarse + words[9] ))
  fi
  mismatches=$(( mismatches + words[13] ))
  grep -E '^MISMATCH' "$log" | head -5
done

echo "fine combinations   $fine of $expected_fine"
echo "coarse combinations $coarse of $(( 120 * 256 ))"
echo "mismatches          $mismatches"

if (( fine_built && fine != expected_fine || coarse_built && coarse != 120 * 256 )); then
  echo "FAIL: combination count differs from the plan" >&2
  status=1
fi
(( mismatches == 0 )) || status=1
if (( status != 0 )); then
  echo "COMBINE FAIL"
  exit 1
fi
echo "COMBINE PASS"
