#!/usr/bin/env bash
# Usage: run_traffic.sh [vvp plusargs such as +plant_x]
# SCENE, ROWS, LINE_PERIOD and BLANK_LINES change the frame (tests/fourstate/README.md).
set -euo pipefail
cd "$(dirname "$0")/../.."
BUILD=$(realpath -m "${BUILD:-build}")
out=$BUILD/fourstate-traffic
mkdir -p "$out"

make -s -C model BUILD="$out/model" "$out/model/mansard_lanes"
"$out/model/mansard_lanes" -r "${ROWS:-16}" -p "${LINE_PERIOD:-400}" -b "${BLANK_LINES:-13}" -n 0x2A51 \
    "${SCENE:-tests/cases/occluded_region_short.scene}" "$out/lanes.hex"

iverilog -g2005 -Wall -Wno-timescale -o "$out/tb.vvp" -s tb_fourstate_traffic \
    tests/fourstate/tb_fourstate_traffic.v $(ls sim/ecp5/*.v | grep -v _tb.v) rtl/*/*.v 2> "$out/compile.log" \
    || { cat "$out/compile.log"; exit 1; }

start=$(date +%s)
words=$(grep -vc '^//' "$out/lanes.hex")
vvp -n "$out/tb.vvp" +lanes="$out/lanes.hex" +lanes_words="$words" "$@" | tee "$out/run.log"
echo "wall time $(( $(date +%s) - start )) s" | tee -a "$out/run.log"
grep -qx PASS "$out/run.log"
