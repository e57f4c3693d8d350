#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/sequencer
rtl=${RTL_DIR:-$root/rtl/core}
build=${BUILD_DIR:-$root/build/seqtest}
test_timeout=${TEST_TIMEOUT:-300}
passed=0
failed=0

report() {
    echo "$1 $2"
    if [ "$1" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit $?
}

# TOOLS
for tool in verilator g++ make timeout; do
    if ! command -v "$tool" >/dev/null; then
        report FAIL "tools ($tool not found)"
        finish
    fi
done
mkdir -p "$build"

# LINT
for unit in line_sequencer frame_ingest; do
    if verilator --lint-only -Wall --top-module "$unit" "$rtl/$unit.v" >"$build/lint_$unit.log" 2>&1; then
        report PASS "lint_$unit"
    else
        sed 's/^/    /' "$build/lint_$unit.log" | head -n 20
        report FAIL "lint_$unit"
    fi
done

for reach in 8 9; do
    if verilator --lint-only -Wall +define+SEQ_REACH=$reach --top-module seq_harness \
            "$here/seq_harness.v" "$rtl/line_sequencer.v" "$rtl/frame_ingest.v" \
            >"$build/lint_reach$reach.log" 2>&1; then
        report PASS "lint_harness_reach$reach"
    else
        sed 's/^/    /' "$build/lint_reach$reach.log" | head -n 20
        report FAIL "lint_harness_reach$reach"
    fi
done

# BUILD AND RUN
for reach in 8 9; do
    objects=$build/reach$reach
    if ! verilator --cc --exe --build -j 2 --top-module seq_harness +define+SEQ_REACH=$reach \
            -CFLAGS "-O2 -std=c++17 -DREACH=$reach" \
            -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
            --Mdir "$objects" -o tb_sequencer \
            "$here/seq_harness.v" "$rtl/line_sequencer.v" "$rtl/frame_ingest.v" "$here/tb_sequencer.cpp" \
            >"$build/build_reach$reach.log" 2>&1; then
        tail -n 20 "$build/build_reach$reach.log" | sed 's/^/    /'
        report FAIL "build_reach$reach"
        continue
    fi

    binary=$objects/tb_sequencer
    if ! names=$("$binary" --list) || [ -z "$names" ]; then
        report FAIL "list_reach$reach"
        continue
    fi
    if [ -n "${TEST_FILTER:-}" ]; then
        names=$(echo "$names" | tr ' ' '\n' | grep -E "$TEST_FILTER" || true)
    fi
    if [ -n "${TEST_EXCLUDE:-}" ]; then
        names=$(echo "$names" | tr ' ' '\n' | grep -v -E "$TEST_EXCLUDE" || true)
    fi
    if [ -z "$names" ]; then
        report FAIL "select_reach$reach"
        continue
    fi
    for name in $names; do
        log=$build/reach$reach.$name.log
        timeout "$test_timeout" "$binary" "$name" >"$log" 2>&1
        status=$?
        if [ "$status" -eq 0 ] && grep -qx "PASS $name" "$log"; then
            report PASS "$name"
            continue
        fi
        grep -v -x "FAIL $name" "$log" | head -n 12
        case "$status" in
            124) report FAIL "$name (timed out after ${test_timeout}s)" ;;
            0|1) report FAIL "$name" ;;
            *) report FAIL "$name (exit $status)" ;;
        esac
    done
done

finish
