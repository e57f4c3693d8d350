#!/usr/bin/env bash
# Usage: [REACH=8] run_scenarios.sh [--full] [--planted] [--coverage] [--jobs N] [--seed N] [--seeds "N ..."]
#                                   [scenario ...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ -n "${BUILD:-}" ]; then
    build=$(realpath -m "$BUILD")/top
else
    build=$root/build/top
fi

full=0
planted=0
coverage=0
jobs=2
seed=1
seeded=0
seeds=()
names=()
while [ $# -gt 0 ]; do
    case "$1" in
        --full) full=1 ;;
        --planted) planted=1 ;;
        --coverage) coverage=1 ;;
        --jobs) jobs=$2; shift ;;
        --seed) seed=$2; shift ;;
        --seeds) seeded=1; read -r -a seeds <<<"${2//,/ }"; shift ;;
        -*) echo "unknown option $1" >&2; exit 2 ;;
        *) names+=("$1") ;;
    esac
    shift
done

if [ $seeded -eq 1 ] && [ ${#seeds[@]} -eq 0 ]; then
    echo "no seeds given"
    echo "0 passed, 1 failed"
    exit 1
fi

# BUILD
# A bench that does not build counts as one failed run.
mkdir -p "$build"
reach=${REACH:-9}
variant=(BUILD="$build" REACH="$reach" COVERAGE=$coverage NETLIST="${NETLIST:-}" NETLIST_MODELS="${NETLIST_MODELS:-}")
# A netlist run and a run at another reach than 9 keep their build log and
# scenario logs apart from the others.
suffix=
[ "$reach" != 9 ] && suffix=-reach$reach
if [ -n "${NETLIST:-}" ]; then
    if [ ! -f "$NETLIST" ]; then
        echo "netlist $NETLIST not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
    suffix=-netlist$suffix
fi
build_log=$build/build$suffix.log
if ! make -s -C "$here" "${variant[@]}" bench >"$build_log" 2>&1; then
    tail -n 30 "$build_log"
    echo "bench build failed, see $build_log"
    echo "0 passed, 1 failed"
    exit 1
fi
bench=$(make -s -C "$here" "${variant[@]}" bench-path)
extra=()
# A netlist keeps no hierarchy, so the reset probes are not there.
netlist_option=()
[ -n "${NETLIST:-}" ] && netlist_option=(--no-probes)
extra+=("${netlist_option[@]}")
# Checks that a netlist run leaves out, written at the head of each of its
# logs. The bench adds its own note for the register reset edge checks.
left_out=()
if [ -n "${NETLIST:-}" ]; then
    left_out=("not checked on a netlist: the register reset edge checks of the register port (no reset probes)"
              "not checked on a netlist: the simulation-only order checks of win_store and check_path (\`ifndef SYNTHESIS)")
fi
netlist_head() {
    [ -n "${NETLIST:-}" ] || return 0
    echo "netlist run: $NETLIST"
    printf '  %s\n' "${left_out[@]}"
}
if [ $coverage -eq 1 ]; then
    rm -rf "$build/coverage"
    mkdir -p "$build/coverage"
    extra+=(--coverage-dir "$build/coverage")
fi

if [ ${#names[@]} -eq 0 ]; then
    if [ $full -eq 1 ]; then
        names=(top_full)
    else
        mapfile -t names < <("$bench" --list | grep -v "full size")
    fi
fi
if [ ${#names[@]} -eq 0 ]; then
    echo "no scenarios found"
    echo "0 passed, 1 failed"
    exit 1
fi

# PLANTED EXPECTATIONS
# Each run checks a short scenario against a deliberately wrong expectation.
# The bench must fail with the error that belongs to the plant, and only with
# that one. The commit plant expects the previous setting in the first frame
# that must use a new one, in the first eight frames of the commit soak.
if [ $planted -eq 1 ]; then
    logs=$build/logs$suffix
    mkdir -p "$logs"
    passed=0
    failed=0
    declare -A allowed=(
        [word]="row 0 x 0: |rows differ from the model"
        [stats]="statistics: frame|reads [0-9]+, expected"
        [offset]="output offset|from the median offset"
        [rate]="(input link|output link|pixel rate in|pixel rate out) .* expected"
        [commit]="row [0-9]+ x [0-9]+: |rows differ from the model|statistics: frame"
    )
    declare -A scenario=([word]=top_smoke [stats]=top_smoke [offset]=top_smoke [rate]=top_frames_short
                         [commit]=top_commit_soak_short)
    # A netlist has no probes, so only the plants of top_smoke run on it.
    plants=(word stats offset rate commit)
    [ -n "${NETLIST:-}" ] && plants=(word stats offset)
    for plant in "${plants[@]}"; do
        { netlist_head
          timeout 900 "$bench" --cases "$root/tests/cases" --plant "$plant" "${netlist_option[@]}" \
              "${scenario[$plant]}"; } >"$logs/planted_$plant.log" 2>&1 &
    done
    wait
    for plant in "${plants[@]}"; do
        log=$logs/planted_$plant.log
        name=${scenario[$plant]}
        errors=$(grep "^  error" "$log")
        if grep -q "^FAIL $name " "$log" && [ -n "$errors" ] &&
           ! grep -v -E "${allowed[$plant]}" <<<"$errors" | grep -q .; then
            echo "PASS planted $plant: the bench reports it"
            passed=$((passed + 1))
        else
            echo "FAIL planted $plant: not reported as planted, see $log"
            failed=$((failed + 1))
        fi
    done
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
fi

# RUNS
# Each scenario runs in its own process, once, or once for every seed of
# --seeds with the seed in its log name. A crash, a time-out or a missing PASS
# line is a failure. A full-size scenario (marked so by the bench's --list) may
# run for hours, a short one for 15 minutes.
logs=$build/logs$suffix
mkdir -p "$logs"
mapfile -t full_size < <("$bench" --list | sed -n 's/ (full size)$//p')
[ $seeded -eq 0 ] && seeds=("$seed")
runs=()
for name in "${names[@]}"; do
    for run_seed in "${seeds[@]}"; do
        runs+=("$name $run_seed")
    done
done
start=$(date +%s)

log_of() {
    if [ $seeded -eq 1 ]; then
        echo "$logs/$1.seed$2.log"
    else
        echo "$logs/$1.log"
    fi
}

run_one() {
    local name=$1 run_seed=$2
    local limit=900 long log
    for long in "${full_size[@]}"; do
        [ "$name" = "$long" ] && limit=14400
    done
    log=$(log_of "$name" "$run_seed")
    { netlist_head
      timeout "$limit" stdbuf -oL "$bench" --cases "$root/tests/cases" --seed "$run_seed" "${extra[@]}" "$name"; } \
        >"$log" 2>&1
    echo "exit $?" >>"$log"
}

running=0
for run in "${runs[@]}"; do
    run_one $run &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# A seeded run shows the soak summary of its log, any other run the whole log.
passed=0
failed=0
for run in "${runs[@]}"; do
    read -r name run_seed <<<"$run"
    log=$(log_of "$name" "$run_seed")
    if [ $seeded -eq 1 ]; then
        grep "^  soak:" "$log" | sed "s/^/  seed $run_seed /"
        label="$name seed $run_seed"
    else
        grep -v "^exit " "$log"
        label=$name
    fi
    if grep -q "^PASS $name " "$log" && grep -q "^exit 0$" "$log"; then
        [ $seeded -eq 1 ] && echo "PASS $label: $(grep "^PASS $name " "$log" | sed 's/^PASS [^ ]* //')"
        passed=$((passed + 1))
    else
        if [ $seeded -eq 1 ]; then
            result=$(grep -E "^FAIL $name[ :]" "$log" || echo "no result line ($(tail -n 1 "$log"))")
            echo "FAIL $label: $result, see $log"
        else
            grep -q "^\(PASS\|FAIL\) $name " "$log" || echo "FAIL $name: no result line ($(tail -n 1 "$log"))"
        fi
        failed=$((failed + 1))
    fi
done
[ $seeded -eq 1 ] && echo "wall time $(( $(date +%s) - start )) s for ${#seeds[@]} seeds, $jobs side by side"

# Line coverage of the RTL, merged over the scenarios that ran.
if [ $coverage -eq 1 ]; then
    if ls "$build"/coverage/*.dat >/dev/null 2>&1; then
        verilator_coverage --write "$build/coverage/merged.dat" "$build"/coverage/top_*.dat
        verilator_coverage --annotate-min 1 --annotate "$build/coverage/annotated" "$build/coverage/merged.dat" \
            >/dev/null
        verilator_coverage --write-info "$build/coverage/merged.info" "$build/coverage/merged.dat"
        awk -F'[:,]' '/^SF:/ { rtl = ($2 ~ /\/rtl\//) }
                      /^DA:/ && rtl { total++; if ($3 > 0) hit++ }
                      END { if (total) printf "RTL line coverage %d of %d lines (%.1f%%)\n", hit, total, 100 * hit / total
                            else print "FAIL coverage: no RTL lines in the data" }' \
            "$build/coverage/merged.info"
    else
        echo "FAIL coverage: no coverage data written"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
