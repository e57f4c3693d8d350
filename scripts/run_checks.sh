#!/usr/bin/env bash
# Runs the named checks of tests/checks.list and prints one line each.
set -u
list=${CHECK_LIST:-tests/checks.list}
log_dir=${CHECK_LOGS:-build/checks}
only=${1:-}
mkdir -p "$log_dir"

passed=0
failed=0
known=0
failures=()

while IFS='|' read -r name expect command; do
    name=$(echo "$name" | xargs)
    expect=$(echo "$expect" | xargs)
    [ -z "$name" ] && continue
    case "$name" in \#*) continue ;; esac
    if [ -n "$only" ] && ! [[ "$name" =~ $only ]]; then
        continue
    fi
    start=$(date +%s)
    if bash -c "$command" >"$log_dir/$name.log" 2>&1; then
        status=pass
    else
        status=fail
    fi
    seconds=$(( $(date +%s) - start ))

    # A known miss stays listed: it must still fail, and a pass is reported
    # so that the known-issues list is corrected.
    if [ "$expect" = "known-miss" ]; then
        if [ "$status" = fail ]; then
            echo "KNOWN-MISS $name (${seconds}s, see $log_dir/$name.log)"
            known=$((known + 1))
            continue
        fi
        echo "FAIL $name (${seconds}s): listed as a known miss but passed"
        failed=$((failed + 1))
        failures+=("$name")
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
done < "$list"

if [ "$known" -gt 0 ]; then
    echo "known misses: $known"
fi
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ $((passed + known)) -gt 0 ]
