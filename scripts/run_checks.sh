#!/usr/bin/env bash
# Runs the checks of tests/checks.list side by side and prints one line each.
set -u
list=${CHECK_LIST:-tests/checks.list}
log_dir=${CHECK_LOGS:-${BUILD:-build}/checks}
jobs=${CHECK_JOBS:-6}
only=${1:-}
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status

names=()
declare -A expects
declare -A commands
while IFS='|' read -r name expect command; do
    name=$(echo "$name" | xargs)
    expect=$(echo "$expect" | xargs)
    [ -z "$name" ] && continue
    case "$name" in \#*) continue ;; esac
    if [ -n "$only" ] && ! [[ "$name" =~ $only ]]; then
        continue
    fi
    names+=("$name")
    expects[$name]=$expect
    commands[$name]=$command
done < "$list"

if [ ${#names[@]} -eq 0 ]; then
    echo "run_checks: no check selected"
    echo "0 passed, 1 failed"
    exit 1
fi

# RUN
# Every check builds into its own folder, so they can run side by side.
run_one() {
    local name=$1
    local start status
    start=$(date +%s)
    if bash -c "${commands[$name]}" > "$log_dir/$name.log" 2>&1; then
        status=pass
    else
        status=fail
    fi
    echo "$status $(( $(date +%s) - start ))" > "$log_dir/$name.status"
}

for name in "${names[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 1
    done
    run_one "$name" &
done
wait

# REPORT
passed=0
failed=0
known=0
failures=()
for name in "${names[@]}"; do
    if [ -f "$log_dir/$name.status" ]; then
        read -r status seconds < "$log_dir/$name.status"
    else
        status=fail
        seconds=0
    fi

    # A known miss stays listed: it must still fail, and a pass is reported
    # so that the known-issues list is corrected.
    if [ "${expects[$name]}" = "known-miss" ]; then
        if [ "$status" = fail ]; then
            echo "KNOWN-MISS $name (${seconds}s, see $log_dir/$name.log)"
            known=$((known + 1))
        else
            echo "FAIL $name (${seconds}s): listed as a known miss but passed"
            failed=$((failed + 1))
            failures+=("$name")
        fi
        continue
    fi
    if [ "$status" = pass ]; then
        echo "PASS $name (${seconds}s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name (${seconds}s)"
        tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

if [ "$known" -gt 0 ]; then
    echo "known misses: $known"
fi
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ $((passed + known)) -gt 0 ]
