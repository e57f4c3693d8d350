#!/usr/bin/env bash
set -euo pipefail
[ $# -ge 4 ] || { echo "usage: pnr.sh NETLIST LPF SEED OUT [extra nextpnr options]" >&2; exit 2; }
netlist=$1
lpf=$2
seed=$3
out=$4
shift 4
mkdir -p "$out"

# PLACE AND ROUTE
echo "$*" > "$out/extra_options"
echo "${PLACER:-static}" > "$out/placer"
start=$(date +%s)
status=0
ASYNC_PATHS="$out/async_paths.tsv" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$netlist" --lpf "$lpf" --seed "$seed" --placer "${PLACER:-static}" \
    --pre-place "$(dirname "$0")/pnr_pre_place.py" --post-route "$(dirname "$0")/pnr_async_paths.py" \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --textcfg "$out/mansard_top.config.partial" \
    -l "$out/nextpnr.log" -q "$@" || status=$?
echo $(( $(date +%s) - start )) > "$out/seconds"
echo "$status" > "$out/status"

# PLACEMENT PICTURE
if [ -f "$out/routed.json" ]; then
    python3 "$(dirname "$0")/placement_png.py" "$out/routed.json" "$out/placement.png"
fi

[ "$status" -eq 0 ] || { echo "pnr: nextpnr exited with $status, see $out/nextpnr.log" >&2; exit "$status"; }
mv "$out/mansard_top.config.partial" "$out/mansard_top.config"
