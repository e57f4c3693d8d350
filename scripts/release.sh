#!/usr/bin/env bash
# Usage: release.sh BUILD_FOLDER
set -u
[ $# -eq 1 ] || { echo "usage: release.sh BUILD_FOLDER" >&2; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "$1")
out=$build/release
mkdir -p "$out"
cd "$root"

seeds="1 2 3 4"
stages=$out/stages.tsv
printf "stage\tstatus\tseconds\n" > "$stages"
failed=0

# Each stage runs to its end and leaves its log, so one failure does not hide
# the others. The release fails if any stage failed.
stage() {
    local name=$1
    shift
    local start=$(date +%s)
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    printf "%s\t%s\t%s\n" "$name" "$status" "$(( $(date +%s) - start ))" >> "$stages"
    if [ $status -ne 0 ]; then
        echo "release: stage $name failed ($status), see $out/$name.log"
        failed=1
    else
        echo "release: stage $name passed"
    fi
    return $status
}

# SOURCE AND TOOLS
{
    echo "commit $(git rev-parse HEAD)"
    git status --porcelain | grep -q . && echo "working tree has changes" || echo "working tree clean"
    yosys -V
    nextpnr-ecp5 --version 2>&1 | head -n 1
    ecppack --version 2>&1 | head -n 1
    verilator --version
    iverilog -V 2>&1 | head -n 1
    g++ --version | head -n 1
    python3 --version
} > "$out/versions.txt" 2>&1

# LINT, SYNTHESIS, PACK AND CONSTRAINT AUDIT
stage lint make -s BUILD="$build" lint
stage synth make -s BUILD="$build" synth
stage audit make -s BUILD="$build" audit

# PLACE AND ROUTE BESIDE THE SIMULATIONS
# nextpnr uses one core a seed, so the seeds and the long simulations share
# the machine.
# The model library is built once here, so that the parallel stages find it
# made. The full-size scenarios share one bench build and run side by side.
stage model make -s BUILD="$build" model
stage pnr make -s -j4 BUILD="$build" $(for seed in $seeds; do echo "$build/pnr/seed$seed/mansard_top.config"; done) &
pnr_job=$!
stage full_size env BUILD="$build" tests/top/run_scenarios.sh --jobs 3 \
    top_full_frames top_flow_limits_full top_reset_pin_early_frame &
full_job=$!
stage netlist_smoke make -s BUILD="$build" netlist-smoke &
netlist_job=$!
stage fourstate make -s BUILD="$build" fourstate
stage fourstate_traffic make -s BUILD="$build" fourstate-traffic
stage coverage make -s BUILD="$build" coverage
wait $netlist_job $full_job $pnr_job

# Statuses of the background stages come from the stage table.
awk -F'\t' 'NR > 1 && $2 != 0 { bad = 1 } END { exit bad }' "$stages" || failed=1

# TIMING, ROUTED CROSSINGS AND BITSTREAM
folders=$(for seed in $seeds; do echo "$build/pnr/seed$seed"; done)
stage timing python3 scripts/timing_report.py $folders
for seed in $seeds; do
    stage "routed_audit_seed$seed" python3 scripts/audit_constraints.py \
        --nextpnr-log "$build/pnr/seed$seed/nextpnr.log" --require-routed \
        --async-paths "$build/pnr/seed$seed/async_paths.tsv"
done
# A seed that failed leaves no configuration, and make would then place and
# route it again, so the stage is run only on a finished configuration.
if [ -f "$build/pnr/seed1/mansard_top.config" ]; then
    stage bitstream make -s BUILD="$build" bitstream SEED=1
else
    stage bitstream false
fi
if [ -f "$build/pnr/seed1/mansard_top.bit" ]; then
    echo "bitstream $(stat -c %s "$build/pnr/seed1/mansard_top.bit") bytes" >> "$out/bitstream.log"
fi
commit=$(git rev-parse --short HEAD)
stage floorplan python3 scripts/floorplan_report.py --run "$commit" $folders
stage floorplan_rst python3 scripts/floorplan_report.py --rst --run "$commit" $folders

# COVERAGE TARGET
coverage_line=$(grep -E "^RTL line coverage" "$out/coverage.log" | tail -n 1)
percent=$(sed -n 's/.*(\([0-9.]*\)%).*/\1/p' <<<"$coverage_line")
if [ -z "$percent" ]; then
    echo "release: no coverage figure in $out/coverage.log"
    failed=1
elif ! awk -v value="$percent" 'BEGIN { exit !(value >= 90.0) }'; then
    echo "release: line coverage $percent% is below 90%"
    failed=1
fi

echo
column -t -s $'\t' "$stages"
[ $failed -eq 0 ] && echo "release: every stage passed" || echo "release: FAILED"
exit $failed
