#!/usr/bin/env bash
# Usage: run_soak.sh [--jobs N] [--scenario NAME] SEED ...
# Runs the commit soak (top_commit_soak unless named) once for each seed, at
# most N seeds side by side (3 unless given). Each run logs to
# $BUILD/top/logs/NAME.seedS.log. The last line is `N passed, N failed`, and the
# script exits nonzero if any seed failed.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ -n "${BUILD:-}" ]; then
    build=$(realpath -m "$BUILD")/top
else
    build=$root/build/top
fi

jobs=3
scenario=top_commit_soak
seeds=()
while [ $# -gt 0 ]; do
    case "$1" in
        --jobs) jobs=$2; shift ;;
        --scenario) scenario=$2; shift ;;
        -*) echo "unknown option $1" >&2; exit 2 ;;
        *) seeds+=("$1") ;;
    esac
    shift
done
if [ ${#seeds[@]} -eq 0 ]; then
    echo "no seeds given"
    echo "0 passed, 1 failed"
    exit 1
fi

# BUILD
mkdir -p "$build"
if ! make -s -C "$here" BUILD="$build" bench >"$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "bench build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi
bench=$(make -s -C "$here" BUILD="$build" bench-path)

# RUNS
logs=$build/logs
mkdir -p "$logs"
start=$(date +%s)

run_one() {
    local seed=$1
    local log=$logs/$scenario.seed$seed.log
    timeout 7200 stdbuf -oL "$bench" --cases "$root/tests/cases" --seed "$seed" "$scenario" >"$log" 2>&1
    echo "exit $?" >>"$log"
}

running=0
for seed in "${seeds[@]}"; do
    run_one "$seed" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

passed=0
failed=0
for seed in "${seeds[@]}"; do
    log=$logs/$scenario.seed$seed.log
    grep "^  soak:" "$log" | sed "s/^/  seed $seed /"
    if grep -q "^PASS $scenario " "$log" && grep -q "^exit 0$" "$log"; then
        echo "PASS $scenario seed $seed: $(grep "^PASS $scenario " "$log" | sed 's/^PASS [^ ]* //')"
        passed=$((passed + 1))
    else
        result=$(grep -E "^FAIL $scenario[ :]" "$log" || echo "no result line ($(tail -n 1 "$log"))")
        echo "FAIL $scenario seed $seed: $result, see $log"
        failed=$((failed + 1))
    fi
done
echo "wall time $(( $(date +%s) - start )) s for ${#seeds[@]} seeds, $jobs side by side"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
