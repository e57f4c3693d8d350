#!/bin/sh
pattern=$1
shift
output=$("$@" 2>&1)
status=$?
echo "$output" | tail -n 3
if [ $status -eq 0 ]; then
    echo "FAIL the run finished although the order check should have stopped it"
    exit 1
fi
if ! echo "$output" | grep -q "$pattern"; then
    echo "FAIL the run stopped for another reason"
    exit 1
fi
echo "PASS order check stopped the run"
