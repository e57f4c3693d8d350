#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl/window}
build=${BUILD_DIR:-$root/build/window/unit}
here=$root/tests/unit/window

for tool in verilator make g++ timeout; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

mkdir -p "$build"

verilator --lint-only -Wall -I"$rtl" --top-module window_path "$rtl"/*.v

verilator --cc --exe --build -j 2 --top-module window_path -I"$rtl" \
    -CFLAGS "-O2 -std=c++17" -Mdir "$build/obj" -o tb_window \
    "$rtl"/*.v "$here/tb_window.cpp" >"$build/verilate.log"

timeout 600 "$build/obj/tb_window" "$@"
