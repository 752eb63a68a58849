#!/usr/bin/env bash
# Seal ring and fill

set -eu

merged=$1
def=$2
final=$3
work=$(dirname "$final")/gds_finish
mkdir -p "$work"

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
scripts=$KLAYOUT_PATH/tech/scripts

# Read the die from the DEF, in microns
read -r units x0 y0 x1 y1 < <(awk '/^UNITS DISTANCE MICRONS/ {u = $4}
  /^DIEAREA/ {gsub(/[();]/, ""); print u, $2, $3, $4, $5; exit}' "$def")
width=$(awk -v u="$units" -v a="$x0" -v b="$x1" 'BEGIN {printf "%.3f", (b - a) / u}')
height=$(awk -v u="$units" -v a="$y0" -v b="$y1" 'BEGIN {printf "%.3f", (b - a) / u}')
echo "gds: die $width x $height um"

# Draw the kit's seal ring along the die edge
echo "gds: seal ring"
klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd width="$width" -rd height="$height" \
  -rd input="$merged" -rd output="$work/sealed.gds" > "$work/sealring.log" 2>&1

# Fill Activ, GatPoly and Metal1 to Metal5 in tiles. The kit's own fill
# takes over half an hour for Activ on this die and leaves Metal2 under its
# density limit.
echo "gds: fill"
"${PYTHON_EXE:-python3}" "$(dirname "$0")/fill.py" "$work/sealed.gds" "$final" "$def" > "$work/fill.log" 2>&1
echo "gds: wrote $final"
