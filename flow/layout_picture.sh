#!/usr/bin/env bash
# ============================================================================
# layout_picture.sh : PNG of a stage checkpoint
# ============================================================================
set -euo pipefail

odb=${1:?usage: layout_picture.sh ODB PNG [LEF...]}
png=${2:?usage: layout_picture.sh ODB PNG [LEF...]}
shift 2
platform=$FLOW_HOME/platforms/ihp-sg13g2

# KLayout takes LEF paths relative to the DEF, so all are made absolute.
lefs=$(realpath "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" "$@" | tr '\n' ' ')

def=${png%.png}.def
echo "read_db $odb; write_def $def" | openroad -no_init -no_splash -exit >/dev/null
klayout -b -rd def_file="$def" -rd png="$png" \
  -rd lefs="$lefs" \
  -r flow/layout_picture.py
rm -f "$def"
echo "layout_picture: $png"
