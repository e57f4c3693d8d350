#!/usr/bin/env bash
# Usage: release.sh [--recheck] BUILD_FOLDER
set -u
recheck=0
if [ "${1:-}" = --recheck ]; then
    recheck=1
    shift
fi
[ $# -eq 1 ] || { echo "usage: release.sh [--recheck] BUILD_FOLDER" >&2; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "$1")
out=$build/release
mkdir -p "$out"
cd "$root"

seeds="1 2 3 4"
stages=$out/stages.tsv
started=$out/stages.started

# With --recheck the tool stages keep the status and time that the last run in
# this folder recorded, and every decision after them is made again by the
# same commands as in a full run.
if [ $recheck -eq 1 ]; then
    [ -f "$stages" ] || { echo "release: no stage table in $out to recheck" >&2; exit 2; }
    earlier=$out/stages.before-recheck.tsv
    [ -f "$earlier" ] || cp "$stages" "$earlier"
fi
printf "stage\tstatus\tseconds\n" > "$stages"
: > "$started"

record() {
    printf "%s\t%s\t%s\n" "$1" "$2" "$3" >> "$stages"
    if [ "$2" = 0 ]; then
        echo "release: stage $1 passed"
    else
        echo "release: stage $1 failed ($2), see $out/$1.log"
    fi
}

# Each stage runs to its end and leaves its log, so one failure does not hide
# the others.
stage() {
    local name=$1
    shift
    echo "$name" >> "$started"
    local start=$(date +%s)
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    record "$name" "$status" "$(( $(date +%s) - start ))"
    return $status
}

tool_stage() {
    if [ $recheck -eq 0 ]; then
        stage "$@"
        return
    fi
    echo "$1" >> "$started"
    local row
    row=$(awk -F'\t' -v name="$1" '$1 == name { print $2 "\t" $3 }' "$earlier")
    [ -n "$row" ] || row=$'missing\t0'
    record "$1" "${row%%$'\t'*}" "${row#*$'\t'}"
}

# SOURCE AND TOOLS
if [ $recheck -eq 0 ]; then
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
fi
commit=$(sed -n 's/^commit \([0-9a-f]\{7\}\).*/\1/p' "$out/versions.txt")

# LINT, SYNTHESIS, PACK AND CONSTRAINT AUDIT
tool_stage lint make -s BUILD="$build" lint
tool_stage synth make -s BUILD="$build" synth
tool_stage audit make -s BUILD="$build" audit

# PLACE AND ROUTE BESIDE THE SIMULATIONS
# nextpnr exits nonzero when a clock misses its target, so the make run does
# not decide. Each seed's stage records its result, and fails only when the
# seed has none (crash, no report, unrouted). The timing stage applies the
# release rule.
place_and_route() {
    local seed start=$(date +%s)
    if [ $recheck -eq 0 ]; then
        # A seed without a configuration is routed again. Its old status and
        # report go first, so that a run which stops early leaves no result.
        for seed in $seeds; do
            [ -f "$build/pnr/seed$seed/mansard_top.config" ] ||
                rm -f "$build/pnr/seed$seed/status" "$build/pnr/seed$seed/report.json"
        done
        make -s -k -j4 BUILD="$build" \
            $(for seed in $seeds; do echo "$build/pnr/seed$seed/mansard_top.config"; done) > "$out/pnr.log" 2>&1
        echo "make exit $?, $(( $(date +%s) - start )) s" >> "$out/pnr.log"
    fi
    for seed in $seeds; do
        stage "pnr_seed$seed" python3 scripts/timing_report.py --seed "$build/pnr/seed$seed"
        sed 's/^/release: /' "$out/pnr_seed$seed.log"
    done
}

# nextpnr uses one core a seed, so the seeds and the long simulations share
# the machine.
# The model library is built once here, so that the parallel stages find it
# made. The full-size scenarios share one bench build and run side by side,
# with the two start-up scenarios that wait for a default full frame.
tool_stage model make -s BUILD="$build" model
place_and_route &
pnr_job=$!
tool_stage full_size env BUILD="$build" tests/top/run_scenarios.sh --jobs 4 \
    top_full_frames top_flow_limits_full top_reset_pin_early_frame \
    top_startup_untrained_frame top_startup_narrow_frame top_full_link_test &
full_job=$!
tool_stage netlist_smoke make -s BUILD="$build" netlist-smoke &
netlist_job=$!
tool_stage fourstate make -s BUILD="$build" fourstate
tool_stage fourstate_traffic make -s BUILD="$build" fourstate-traffic
tool_stage coverage make -s BUILD="$build" coverage
wait $netlist_job $full_job $pnr_job

# TIMING, ROUTED CROSSINGS AND BITSTREAM
folders=$(for seed in $seeds; do echo "$build/pnr/seed$seed"; done)
stage timing python3 scripts/timing_report.py $folders
sed -n '/^committed seed/,$p' "$out/timing.log" | sed 's/^/release: /'
for seed in $seeds; do
    stage "routed_audit_seed$seed" python3 scripts/audit_constraints.py \
        --nextpnr-log "$build/pnr/seed$seed/nextpnr.log" --require-routed \
        --async-paths "$build/pnr/seed$seed/async_paths.tsv"
done
# A seed that missed a clock leaves no configuration, and make would then
# place and route it again, so the stage is run only on a finished one.
if [ $recheck -eq 1 ] || [ -f "$build/pnr/seed1/mansard_top.config" ]; then
    tool_stage bitstream make -s BUILD="$build" bitstream SEED=1
else
    stage bitstream sh -c 'echo "seed 1 has no configuration"; exit 1'
fi
if [ -f "$build/pnr/seed1/mansard_top.bit" ] && [ $recheck -eq 0 ]; then
    echo "bitstream $(stat -c %s "$build/pnr/seed1/mansard_top.bit") bytes" >> "$out/bitstream.log"
fi
stage floorplan python3 scripts/floorplan_report.py --run "$commit" $folders
stage floorplan_rst python3 scripts/floorplan_report.py --document "$out/floorplan.rst" --run "$commit" $folders

# COVERAGE TARGET
coverage_target() {
    local line percent
    line=$(grep -E "^RTL line coverage" "$out/coverage.log" | tail -n 1)
    percent=$(sed -n 's/.*(\([0-9.]*\)%).*/\1/p' <<<"$line")
    if [ -z "$percent" ]; then
        echo "no coverage figure in $out/coverage.log"
        return 1
    fi
    echo "$line"
    awk -v value="$percent" 'BEGIN { exit !(value >= 90.0) }' || { echo "line coverage $percent% is below 90%"; return 1; }
}
stage coverage_target coverage_target

# VERDICT
# A stage that started and left no row, such as one killed in the
# background, counts as failed.
while read -r name; do
    awk -F'\t' -v name="$name" '$1 == name { found = 1 } END { exit !found }' "$stages" || record "$name" missing 0
done < "$started"
failed=$(awk -F'\t' 'NR > 1 && $2 != "0" { printf "%s%s", sep, $1; sep = ", " }' "$stages")

echo
column -t -s $'\t' "$stages"
if [ -z "$failed" ]; then
    echo "release: every stage passed"
    exit 0
fi
echo "release: FAILED ($failed)"
exit 1
