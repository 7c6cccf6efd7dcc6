#!/usr/bin/env bash
# ============================================================================
# kit_setup.sh : run-time view of the kit SRAMs
# ============================================================================
set -euo pipefail

out=${1:?usage: kit_setup.sh OUT_DIR}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
platform=$FLOW_HOME/platforms/ihp-sg13g2

# The two-port 1024x32 shape is withdrawn from this memory release, so its
# views are left out and any netlist that still names it fails to link.
withdrawn=RM_IHPSG13_2P_1024x32_c2_bm_bist

rm -rf "$out"/lef "$out"/lib "$out"/gds "$out"/verilog "$out"/manifest.sha256
mkdir -p "$out"/lef "$out"/lib "$out"/gds "$out"/verilog

# Views by shape
count=0
for lef in "$sram"/lef/RM_IHPSG13_*.lef; do
  shape=$(basename "$lef" .lef)
  [[ $shape == "$withdrawn" ]] && continue
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do
    cp "$sram/lib/${shape}_${corner}.lib" "$out/lib/"
  done
  cp "$lef" "$out/lef/"
  cp "$sram/gds/$shape.gds" "$out/gds/"
  cp "$sram/verilog/$shape.v" "$out/verilog/"
  count=$((count + 1))
done

# Behavioural cores shared by the shape models
cp "$sram"/verilog/RM_IHPSG13_*_core_behavioral*.v "$out/verilog/"

if [[ $count -eq 0 ]]; then
  echo "kit_setup: no SRAM shape found under $sram" >&2
  exit 1
fi
if compgen -G "$out/*/$withdrawn*" >/dev/null; then
  echo "kit_setup: $withdrawn was not left out" >&2
  exit 1
fi

# Manifest of every kit file that the flow reads
{
  (cd "$out" && sha256sum lef/* lib/* gds/* verilog/*)
  sha256sum "$platform"/lef/sg13g2_tech.lef "$platform"/lef/sg13g2_stdcell.lef \
    "$platform"/lib/sg13g2_stdcell_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib \
    "$platform"/setRC.tcl
} > "$out/manifest.sha256"

echo "kit_setup: $count SRAM shapes in $out"
