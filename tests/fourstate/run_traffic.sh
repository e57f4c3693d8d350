#!/usr/bin/env bash
# Four-state run of mansard_top with one short frame through it (Icarus).
# Builds the model tool, writes the lane stream of the frame into the build
# folder, compiles and runs tests/fourstate/tb_fourstate_traffic.v and passes
# when its last line is PASS. Extra arguments go to vvp (e.g. +plant_x).
# The model is built in a folder of its own, so that the run can go side by
# side with the model checks of tests/checks.list.
#   BUILD        build folder (default build), output in $BUILD/fourstate-traffic
#   SCENE        scene file (default tests/cases/occluded_region_short.scene)
#   ROWS         rows of the frame kept (default 16)
#   LINE_PERIOD  core_clk cycles (default 400)
#   BLANK_LINES  vertical blanking after the frame (default 12)
set -euo pipefail
cd "$(dirname "$0")/../.."
BUILD=$(realpath -m "${BUILD:-build}")
out=$BUILD/fourstate-traffic
mkdir -p "$out"

make -s -C model BUILD="$out/model" "$out/model/mansard_lanes"
"$out/model/mansard_lanes" -r "${ROWS:-16}" -p "${LINE_PERIOD:-400}" -b "${BLANK_LINES:-12}" -n 0x2A51 \
    "${SCENE:-tests/cases/occluded_region_short.scene}" "$out/lanes.hex"

iverilog -g2005 -Wall -Wno-timescale -o "$out/tb.vvp" -s tb_fourstate_traffic \
    tests/fourstate/tb_fourstate_traffic.v $(ls sim/ecp5/*.v | grep -v _tb.v) rtl/*/*.v 2> "$out/compile.log" \
    || { cat "$out/compile.log"; exit 1; }

start=$(date +%s)
words=$(grep -vc '^//' "$out/lanes.hex")
vvp -n "$out/tb.vvp" +lanes="$out/lanes.hex" +lanes_words="$words" "$@" | tee "$out/run.log"
echo "wall time $(( $(date +%s) - start )) s" | tee -a "$out/run.log"
grep -qx PASS "$out/run.log"
