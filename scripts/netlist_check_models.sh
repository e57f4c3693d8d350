#!/usr/bin/env bash
# Usage: scripts/netlist_check_models.sh [BUILD_DIR]
# Checks the netlist models of scripts/netlist/ (DP16KD, MULT18X18D) against
# the RTL that synth_ecp5 maps onto them: scripts/netlist/check/cell_check.v is
# synthesized, and the netlist, simulated with those models and the yosys cell
# models, must give the outputs of the RTL under random stimulus. Prints PASS
# or FAIL last and exits nonzero on a failure.
set -eu -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:-$root/build/netlist-models}")
mkdir -p "$out"
datdir=$(yosys-config --datdir)
check=$root/scripts/netlist/check

yosys -q -l "$out/synth.log" \
    -p "read_verilog $check/cell_check.v; synth_ecp5 -top cell_check; rename cell_check cell_check_net" \
    -p "tee -q -o $out/stat.txt stat; write_verilog -noattr $out/cell_check_net.v"
for cell in DP16KD MULT18X18D; do
    if ! grep -q " $cell\$" "$out/stat.txt"; then
        echo "synth_ecp5 did not map any $cell, see $out/stat.txt"
        echo FAIL
        exit 1
    fi
done

iverilog -g2005 -DNO_INCLUDES -o "$out/tb.vvp" "$check/tb_cell_check.v" "$check/cell_check.v" \
    "$out/cell_check_net.v" "$datdir/ecp5/common_sim.vh" "$datdir/ecp5/ccu2c_sim.vh" \
    "$root"/scripts/netlist/*.v 2>"$out/iverilog.log" || { cat "$out/iverilog.log"; echo FAIL; exit 1; }
vvp -n "$out/tb.vvp" | tee "$out/run.log"
grep -qx PASS "$out/run.log"
