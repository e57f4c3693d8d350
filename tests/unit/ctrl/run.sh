#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/ctrl}/unit
rtl_dir=${RTL_DIR:-$root/rtl/ctrl}
mkdir -p "$out"

for tool in verilator iverilog vvp yosys timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "ctrl unit: $tool not found" >&2
        exit 1
    fi
done

sources=("$rtl_dir"/*.v)

# LINT
for top in ctrl_top cfg_apply; do
    verilator --lint-only -Wall -I"$rtl_dir" "$rtl_dir/$top.v" --top-module "$top"
done

# SMOKE TEST
iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array \
    -o "$out/smoke.vvp" "$root/tests/unit/ctrl/ctrl_smoke_tb.v" "${sources[@]}"
status=0
timeout 600 vvp -n "$out/smoke.vvp" > "$out/smoke.log" 2>&1 || status=$?
cat "$out/smoke.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS ctrl smoke test$' "$out/smoke.log"; then
    echo "ctrl unit: smoke test failed (exit $status)" >&2
    exit 1
fi

# EVENT CROSSING FLAGS
iverilog -g2012 -Wall -Wno-timescale \
    -o "$out/event_cross.vvp" "$root/tests/unit/ctrl/event_cross_tb.v" \
    "$rtl_dir/event_cross.v" "$rtl_dir/hold_cross.v" "$rtl_dir/sync_bit.v"
status=0
timeout 300 vvp -n "$out/event_cross.vvp" > "$out/event_cross.log" 2>&1 || status=$?
cat "$out/event_cross.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS event_cross flags' "$out/event_cross.log"; then
    echo "ctrl unit: event crossing flags failed (exit $status)" >&2
    exit 1
fi

# BLOCK RAM MAPPING
# The staging tables must land in exactly one DP16KD and nothing else may.
yosys -q -l "$out/synth.log" \
    -p "read_verilog ${sources[*]}; synth_ecp5 -top ctrl_top; tee -q -o $out/ctrl_top.stat stat"
blocks=$(awk '$2 == "DP16KD" { print $1 }' "$out/ctrl_top.stat")
if [ "${blocks:-0}" != "1" ]; then
    echo "ctrl unit: expected one DP16KD in ctrl_top, found '${blocks:-none}'" >&2
    exit 1
fi
echo "ctrl unit: lint, smoke test, event crossing flags and block RAM mapping passed"
