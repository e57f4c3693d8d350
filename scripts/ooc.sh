#!/usr/bin/env bash
set -euo pipefail

usage() {
    echo "usage: $0 [-o dir] [-s \"seed...\"] [-y \"synth_ecp5 options\"] [-p placer] [-c \"clock mhz\"]... [-e endpoint_regex] [-r pre-pack.py] top clock mhz source..." >&2
    exit 2
}

out=
seeds=1
synth_options=
placer=heap
more_clocks=()
endpoints=.
constraints=
while getopts "o:s:y:p:c:e:r:" opt; do
    case $opt in
        o) out=$OPTARG ;;
        s) seeds=$OPTARG ;;
        y) synth_options=$OPTARG ;;
        p) placer=$OPTARG ;;
        c) read -r -a pair <<< "$OPTARG"
           [ ${#pair[@]} -eq 2 ] || usage
           more_clocks+=("${pair[0]}" "${pair[1]}") ;;
        e) endpoints=$OPTARG ;;
        r) constraints=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[ $# -ge 4 ] || usage
top=$1
clock=$2
mhz=$3
shift 3

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "ooc: $tool not found" >&2; exit 2; }
done
for source in "$@" $constraints; do
    [ -f "$source" ] || { echo "ooc: no source file $source" >&2; exit 2; }
done

out=${out:-build/ooc/$top}
mkdir -p "$out"
rm -f "$out/netlist.json" "$out/cells.json" "$out/clock.py" "$out/yosys.log"

# SYNTHESIS
start=$(date +%s)
yosys -q -l "$out/yosys.log" \
    -p "read_verilog $*" \
    -p "synth_ecp5 -top $top $synth_options -json $out/netlist.json" \
    -p "tee -q -o $out/cells.json stat -json" \
    || { echo "ooc: synthesis failed, see $out/yosys.log" >&2; exit 2; }
echo "ooc: synthesis of $top with synth_ecp5 $synth_options took $(( $(date +%s) - start )) s"

# PLACE AND ROUTE
# One nextpnr per seed, all side by side. Clocks other than the first are
# constrained too, and paths between clocks are left untimed by nextpnr.
echo "ctx.addClock(\"$clock\", $mhz)" > "$out/clock.py"
for ((index = 0; index < ${#more_clocks[@]}; index += 2)); do
    echo "ctx.addClock(\"${more_clocks[index]}\", ${more_clocks[index+1]})" >> "$out/clock.py"
done
pre_pack=("--pre-pack" "$out/clock.py")
[ -z "$constraints" ] || pre_pack+=("--pre-pack" "$constraints")
for seed in $seeds; do
    run=$out/seed$seed
    mkdir -p "$run"
    rm -f "$run/report.json" "$run/nextpnr.log" "$run/stderr" "$run/status" "$run/seconds" "$run/critical_path.txt"
    (
        start=$(date +%s)
        status=0
        nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
            --json "$out/netlist.json" "${pre_pack[@]}" --freq "$mhz" \
            --placer "$placer" --seed "$seed" \
            --report "$run/report.json" -q -l "$run/nextpnr.log" 2> "$run/stderr" || status=$?
        echo "$status" > "$run/status"
        echo $(( $(date +%s) - start )) > "$run/seconds"
    ) &
done
wait

# RESULTS
python3 - "$out" "$top" "$placer" "$clock $mhz ${more_clocks[*]}" "$endpoints" $seeds <<'EOF'
import json
import re
import sys

out, top, placer, clock_list, endpoints = sys.argv[1:6]
seeds = sys.argv[6:]
pairs = clock_list.split()
clocks = [(pairs[i], float(pairs[i + 1])) for i in range(0, len(pairs), 2)]
verdict = 0


def fail(level, message):
    global verdict
    print("ooc: " + message)
    verdict = max(verdict, level)


try:
    cells = json.load(open(out + "/cells.json"))["modules"]["\\" + top]["num_cells_by_type"]
    print("synthesis cells: " + ", ".join(
        "%s %d" % (name, cells.get(name, 0))
        for name in ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")))
except (OSError, ValueError, KeyError) as error:
    fail(2, "no cell counts from synthesis (%s)" % error)

# LOGIC DEPTH
# LUT levels from any register, RAM or port to each register input of the
# netlist. A LUT counts one, a carry cell one unless entered at CIN, and the
# wide-function muxes none, as they sit in the slice of their LUTs.
try:
    module = json.load(open(out + "/netlist.json"))["modules"][top]
    # a name from the source beats one that synthesis made up
    names = {}
    for name, net in module["netnames"].items():
        rank = (0 if "hdlname" in net["attributes"] else 1, len(name))
        for bit in net["bits"]:
            if not net.get("hide_name") and (bit not in names or rank < names[bit][0]):
                names[bit] = (rank, name)
    names = {bit: name for bit, (rank, name) in names.items()}
    drivers = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = cell
    weights = {"LUT4": 1, "CCU2C": 1, "PFUMX": 0, "L6MUX21": 0}
    levels = {}

    def depth(bit):
        stack = [bit]
        while stack:
            top_bit = stack[-1]
            cell = drivers.get(top_bit)
            if top_bit in levels or cell is None or cell["type"] not in weights:
                levels.setdefault(top_bit, 0)
                stack.pop()
                continue
            inputs = [(port, b) for port, bits in cell["connections"].items()
                      if cell["port_directions"][port] == "input" for b in bits if isinstance(b, int)]
            pending = [b for _, b in inputs if b not in levels]
            if pending:
                if len(stack) > len(drivers):
                    raise ValueError("combinational loop through %s" % names.get(top_bit, top_bit))
                stack.extend(pending)
                continue
            levels[top_bit] = max([levels[b] + (0 if port == "CIN" else weights[cell["type"]])
                                   for port, b in inputs] or [0])
            stack.pop()
        return levels[bit]

    deepest = []
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        name = names.get(cell["connections"]["Q"][0], "?")
        if not re.search(endpoints, name):
            continue
        for port, bits in cell["connections"].items():
            if port not in ("CLK", "Q") and isinstance(bits[0], int):
                deepest.append((depth(bits[0]), name, port))
    deepest.sort(key=lambda item: (-item[0], item[1]))
    print("deepest register inputs matching '%s', LUT levels:" % endpoints)
    for level, name, port in deepest[:8]:
        print("  %2d  %s.%s" % (level, name, port))
except (OSError, ValueError, KeyError, IndexError) as error:
    fail(2, "no logic depth from the netlist (%s)" % error)

print("%-6s %-10s %9s %9s %12s %12s %8s  %s" % (
    "seed", "clock", "LUT+CARRY", "FF", "fmax MHz", "target MHz", "seconds", "placer"))
for seed in seeds:
    run = "%s/seed%s" % (out, seed)
    try:
        status = int(open(run + "/status").read())
        seconds = int(open(run + "/seconds").read())
        log = open(run + "/nextpnr.log").read()
        report = json.load(open(run + "/report.json"))
        use = report["utilization"]
        comb = use["TRELLIS_COMB"]["used"]
        ffs = use["TRELLIS_FF"]["used"]
    except (OSError, ValueError, KeyError) as error:
        fail(2, "seed %s: no usable result (%s)" % (seed, error))
        continue

    # A timing miss is the only error that still leaves a valid report.
    errors = [line for line in log.splitlines() if line.startswith("ERROR:")]
    if status != 0 and not all("Max frequency for clock" in line for line in errors):
        fail(2, "seed %s: nextpnr failed: %s" % (seed, errors[:1] or "status %d" % status))
        continue

    excerpts = []
    for clock, target in clocks:
        if clock not in report.get("fmax", {}):
            fail(2, "seed %s: clock %s missing from the report" % (seed, clock))
            continue
        fmax = report["fmax"][clock]["achieved"]
        print("%-6s %-10s %9d %9d %12.2f %12.2f %8d  %s" % (
            seed, clock, comb, ffs, fmax, target, seconds, placer))

        blocks = re.findall(r"Info: Critical path report for clock '%s'.*?\n(.*? ns logic, .*? ns routing)\n"
                            % re.escape(clock), log, re.S)
        if not blocks:
            fail(2, "seed %s: no critical path report for %s" % (seed, clock))
            continue
        excerpts.append(blocks[-1])
        hops = [line for line in blocks[-1].splitlines()
                if re.match(r"Info:\s+(clk-to-q|routing|logic|setup)\s", line)]
        logic = sum(1 for line in hops if " logic " in line)
        print("  critical path: %d logic steps, %s" % (logic, blocks[-1].splitlines()[-1][len("Info: "):]))
        for line in hops[:2] + ["  ..."] + hops[-3:]:
            print("  " + line[len("Info: "):] if line.startswith("Info:") else line)
        if fmax < target:
            fail(1, "seed %s: %s at %.2f MHz is below the %.2f MHz target" % (seed, clock, fmax, target))

    with open(run + "/critical_path.txt", "w") as excerpt:
        excerpt.write("\n".join(excerpts) + "\n")

sys.exit(verdict)
EOF
