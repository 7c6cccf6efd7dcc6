#!/usr/bin/env bash
# ============================================================================
# stream.sh : GDS from the final DEF and the cell layouts
# ============================================================================
set -euo pipefail

build_dir=$1
design=$2
shift 2
platform=$FLOW_HOME/platforms/ihp-sg13g2
python=${PYTHON_EXE:-python3}

# The technology file names its LEFs relative to the DEF's folder, so it is
# written into the build folder beside final.def.
lefs=("$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" "$@")
gds_files=("$platform/gds/sg13g2_stdcell.gds")
for lef in "${@}"; do
  gds=${lef%.lef}.gds
  gds=${gds/\/lef\//\/gds\/}
  if [[ ! -f $gds ]]; then
    echo "stream.sh: no layout $gds for $lef" >&2
    exit 1
  fi
  gds_files+=("$gds")
done

"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" \
  --output "$build_dir/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$build_dir" \
  --map-files "$platform/sg13g2.map"

# The kit's SRAM layouts hold eight bit-cell kit cells that are empty in the
# kit itself, so they are allowed to stay empty.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'

klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$build_dir/final.def" \
  -rd in_files="${gds_files[*]}" \
  -rd seal_file="" \
  -rd out_file="$build_dir/final.gds" \
  -rd tech_file="$build_dir/klayout.lyt" \
  -rd layer_map="$platform/sg13g2.map" \
  -r "$FLOW_HOME/util/def2stream.py"
