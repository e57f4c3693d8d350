#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
AUDIT = os.path.join(REPO, "scripts", "audit_constraints.py")
FILES = {
    "lpf": os.path.join("constraints", "mansard.lpf"),
    "pins": os.path.join("doc", "pin_plan.rst"),
    "clocks": os.path.join("doc", "clocks_resets.rst"),
    "budgets": os.path.join("doc", "timing_budgets.rst"),
}

# Lines as nextpnr 0.11 prints them at pack and after routing.
PACK_LOG = """\
Info: constraining clock net 'clk25' to 25.00 MHz
Info: constraining clock net 'core_clk' to 90.00 MHz
Info: constraining clock net 'reg_clk' to 50.00 MHz
Info: constraining clock net 'rx_clk' to 300.00 MHz
Info: constraining clock net 'rx_sclk' to 150.00 MHz
Info: constraining clock net 'tx_eclk' to 300.00 MHz
Info: constraining clock net 'tx_sclk' to 150.00 MHz
Info: Max delay <async>                 -> posedge $glbnet$rx_sclk: 8.47 ns
"""

ROUTED_LOG = """\
Info: Routing complete.
Info: Max delay <async>                 -> <async>                : 2.15 ns
Info: Max delay <async>                 -> posedge core_clk       : 7.36 ns
Info: Max delay <async>                 -> posedge reg_clk        : 3.95 ns
Info: Max delay posedge $glbnet$rx_sclk -> posedge core_clk       : 1.35 ns
Info: Max delay posedge $glbnet$rx_sclk -> posedge reg_clk        : 0.92 ns
Info: Max delay posedge $glbnet$tx_sclk -> posedge reg_clk        : 0.92 ns
Info: Max delay posedge core_clk        -> posedge $glbnet$tx_sclk: 1.71 ns
Info: Max delay posedge core_clk        -> posedge reg_clk        : 1.68 ns
Info: Max delay posedge reg_clk         -> <async>                : 4.32 ns
Info: Max delay posedge reg_clk         -> posedge $glbnet$rx_sclk: 3.14 ns
Info: Max delay posedge reg_clk         -> posedge $glbnet$tx_sclk: 3.35 ns
Info: Max delay posedge reg_clk         -> posedge core_clk       : 3.93 ns
"""

# Table of scripts/pnr_async_paths.py, one path to each kind of sink.
ASYNC_PATHS = """\
source\tsink\tport\tclock\tluts\troute_ns\ttotal_ns
reset_n$TRELLIS_IO_IN\tu_clock_reset.rx_reset_request_TRELLIS_FF_Q\tLSR\treg_clk\t1\t5.80\t6.40
u_clock_reset.tx_pll_lock\tu_clock_reset.tx_lock_sync.stages_TRELLIS_FF_Q\tM\treg_clk\t0\t5.82\t5.82
u_clock_reset.core_pll_lock\tu_clock_reset.core_unlocked_TRELLIS_FF_Q\tLSR\tu_clock_reset.core_pll_out\t1\t0.92\t1.52
spi_sck$TRELLIS_IO_IN\tu_ctrl.slave.sck_pipe_TRELLIS_FF_Q\tM\treg_clk\t0\t1.40\t1.40
spi_cs_n$TRELLIS_IO_IN\tu_ctrl.slave.cs_n_pipe_TRELLIS_FF_Q_1\tM\treg_clk\t0\t1.55\t1.55
spi_cs_n$TRELLIS_IO_IN\tu_ctrl.slave.open_TRELLIS_FF_Q\tLSR\treg_clk\t2\t3.10\t4.01
spi_mosi$TRELLIS_IO_IN\tu_ctrl.slave.mosi_pipe_TRELLIS_FF_Q\tM\treg_clk\t0\t1.90\t1.90
"""


def replace_once(path, old, new):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise RuntimeError(f"test setup: '{old.strip()}' occurs {text.count(old)} times in {path}")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text.replace(old, new))


def edit(key, old, new):
    def apply(work):
        replace_once(os.path.join(work, FILES[key]), old, new)
    return apply


def remove(key):
    def apply(work):
        os.remove(os.path.join(work, FILES[key]))
    return apply


def both(*edits):
    def apply(work):
        for step in edits:
            step(work)
    return apply


def no_change(work):
    pass


# name, change to the copies, log text or None, extra arguments, expected exit codes
CASES = [
    ("committed files", no_change, None, [], {0}),
    ("committed files with a routed log", no_change, PACK_LOG + ROUTED_LOG, ["--require-routed"], {0}),
    ("ball moved within its bank",
     edit("lpf", 'LOCATE COMP "rx_data[3]" SITE "P4";', 'LOCATE COMP "rx_data[3]" SITE "R6";'), None, [], {1}),
    ("IO_TYPE changed",
     edit("lpf", 'IOBUF PORT "clk25" IO_TYPE=LVCMOS25', 'IOBUF PORT "clk25" IO_TYPE=LVCMOS33'), None, [], {1}),
    ("FREQUENCY changed",
     edit("lpf", 'FREQUENCY NET "core_clk" 90 MHZ;', 'FREQUENCY NET "core_clk" 95 MHZ;'), None, [], {1}),
    ("termination dropped",
     edit("lpf", 'IOBUF PORT "rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;',
          'IOBUF PORT "rx_data[0]" IO_TYPE=LVDS PULLMODE=NONE;'), None, [], {1}),
    ("FREQUENCY line removed",
     edit("lpf", 'FREQUENCY NET "tx_eclk" 300 MHZ;\n', ''), None, [], {1}),
    ("unparsed LPF line",
     edit("lpf", 'LOCATE COMP "rx_clk" SITE "H3";', 'LOCATE COMP rx_clk SITE H3;'), None, [], {2}),
    ("LPF missing", remove("lpf"), None, [], {2}),
    ("port table section missing",
     edit("pins", "Port table\n----------\n", "Ports\n-----\n"), None, [], {2}),
    ("crossing table section missing",
     edit("clocks", "Clock-domain crossings\n----------------------\n", "Crossings\n---------\n"), None, [], {2}),
    ("clock table frequency differs from the LPF",
     edit("clocks", "reg_clk     reg_clk                      50 MHz ", "reg_clk     reg_clk                      55 MHz "),
     None, [], {1}),
    ("ball in the wrong bank in both plan and LPF",
     both(edit("pins", "rx_data[7]    in   T3    U3          6", "rx_data[7]    in   A23   U3          6"),
          edit("lpf", 'LOCATE COMP "rx_data[7]" SITE "T3";', 'LOCATE COMP "rx_data[7]" SITE "A23";')),
     None, [], {1}),
    ("Trellis database missing", no_change, None, ["--iodb", "/nonexistent/iodb.json"], {2}),
    ("nextpnr clock differs from the table", no_change,
     PACK_LOG.replace("'core_clk' to 90.00", "'core_clk' to 95.00"), [], {1}),
    ("nextpnr log without pack lines", no_change, ROUTED_LOG, [], {2}),
    ("crossing not in the table", no_change,
     PACK_LOG + ROUTED_LOG + "Info: Max delay posedge $glbnet$rx_sclk -> posedge $glbnet$tx_sclk: 1.00 ns\n",
     [], {1}),
    ("crossing over its bound", no_change,
     PACK_LOG + ROUTED_LOG.replace("posedge $glbnet$tx_sclk: 1.71 ns", "posedge $glbnet$tx_sclk: 7.10 ns"), [], {1}),
    ("Gray pointer crossing over the source period", no_change,
     PACK_LOG + ROUTED_LOG.replace("-> posedge core_clk       : 1.35 ns", "-> posedge core_clk       : 7.00 ns"), [], {1}),
    ("routed log required but not routed", no_change, PACK_LOG, ["--require-routed"], {2}),
    ("asynchronous paths within their bounds", no_change, None, [], {0}, ASYNC_PATHS),
    ("asynchronous path over its bound", no_change, None, [], {1},
     ASYNC_PATHS.replace("\t5.80\t6.40", "\t19.90\t20.50")),
    ("asynchronous path into a domain the table does not list", no_change, None, [], {1},
     ASYNC_PATHS.replace("LSR\treg_clk\t1\t5.80", "LSR\t$glbnet$rx_sclk\t1\t5.80")),
    ("asynchronous path table with an unparsed line", no_change, None, [], {2},
     ASYNC_PATHS.replace("\t5.82\t5.82", "\t5.82\tlate")),
    ("asynchronous path table from a failed script", no_change, None, [], {2},
     ASYNC_PATHS + "ERROR\tfound 2 of the 3 sources\n"),
    ("asynchronous path table without paths", no_change, None, [], {2}, ASYNC_PATHS.split("\n")[0] + "\n"),
    ("asynchronous path table missing", no_change, None, ["--async-paths", "/nonexistent/async_paths.tsv"], {2}),
    ("SPI pin route over its bound", no_change, None, [], {1},
     ASYNC_PATHS.replace("\t1.90\t1.90", "\t4.20\t4.20")),
    ("MOSI route beyond its skew to SCK", no_change, None, [], {1},
     ASYNC_PATHS.replace("\t1.90\t1.90", "\t3.50\t3.50")),
    ("SCK route beyond its skew to MOSI", no_change, None, [], {1},
     ASYNC_PATHS.replace("\t1.40\t1.40", "\t3.95\t3.95")),
    ("SPI pin without its first flop", no_change, None, [], {1},
     "\n".join(line for line in ASYNC_PATHS.split("\n") if not line.startswith("spi_cs_n$TRELLIS_IO_IN\tu_ctrl.slave.cs_n"))),
    ("SPI pin reaching another flop without a LUT", no_change, None, [], {1},
     ASYNC_PATHS.replace("slave.mosi_pipe_TRELLIS_FF_Q", "slave.shift_in_TRELLIS_FF_Q")),
    ("SPI route table missing from the budgets",
     edit("budgets", "SPI input routes\n~~~~~~~~~~~~~~~~\n", "Input routes\n~~~~~~~~~~~~\n"), None, [], {2}, ASYNC_PATHS),
    ("SPI route table with an unparsed bound",
     edit("budgets", "spi_mosi   mosi_pipe[0]    4.00 ", "spi_mosi   mosi_pipe[0]    four "), None, [], {2}, ASYNC_PATHS),
]


def run_case(name, change, log, extra, expected, async_paths=None):
    with tempfile.TemporaryDirectory(prefix="audit_") as work:
        for relative in FILES.values():
            os.makedirs(os.path.dirname(os.path.join(work, relative)), exist_ok=True)
            shutil.copy(os.path.join(REPO, relative), os.path.join(work, relative))
        change(work)
        command = [sys.executable, AUDIT,
                   "--lpf", os.path.join(work, FILES["lpf"]),
                   "--pins", os.path.join(work, FILES["pins"]),
                   "--clocks", os.path.join(work, FILES["clocks"]),
                   "--budgets", os.path.join(work, FILES["budgets"])] + extra
        if log is not None:
            log_path = os.path.join(work, "nextpnr.log")
            with open(log_path, "w", encoding="utf-8") as handle:
                handle.write(log)
            command += ["--nextpnr-log", log_path]
        if async_paths is not None:
            table_path = os.path.join(work, "async_paths.tsv")
            with open(table_path, "w", encoding="utf-8") as handle:
                handle.write(async_paths)
            command += ["--async-paths", table_path]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    good = result.returncode in expected
    print(f"{'ok  ' if good else 'BAD '} {name}: exit {result.returncode}, expected {sorted(expected)}")
    if not good:
        print(result.stdout + result.stderr)
    return good


def main():
    results = []
    for case in CASES:
        try:
            results.append(run_case(*case))
        except Exception as error:
            print(f"BAD  {case[0]}: {type(error).__name__}: {error}")
            results.append(False)
    failed = results.count(False)
    print(f"audit self-test: {len(results)} cases, {failed} unexpected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
