import os

# Routed delay of every path from the RESET_N and SPI input pins or a PLL LOCK
# output to a flop, through LUTs only. nextpnr does not time a path from LOCK,
# and reports only the largest path from any input pin, so these paths appear
# in no cross-domain report line. The route delays are nextpnr's own. A LUT
# counts 0.31 ns and an LSR setup 0.29 ns, the largest LUT input and LSR setup
# figures in nextpnr's path reports for this device and grade.
LUT_NS = 0.31
LSR_SETUP_NS = 0.29
SOURCES = ("reset_n$TRELLIS_IO_IN", "spi_sck$TRELLIS_IO_IN", "spi_cs_n$TRELLIS_IO_IN", "spi_mosi$TRELLIS_IO_IN")
LUT_INPUTS = ("A", "B", "C", "D", "M", "FXA", "FXB")
LUT_OUTPUTS = ("F", "OFX")


def route_ns(net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


def port_net(cell, name):
    for port_name, port in cell.ports:
        if port_name == name:
            return port.net
    return None


def walk(source, net, luts, route, paths, depth):
    if depth > 8:
        raise RuntimeError("more than eight LUTs after %s" % source)
    for user in net.users:
        cell = user.cell
        delay = route + route_ns(net, user)
        if cell.type == "TRELLIS_FF":
            clock = port_net(cell, "CLK")
            paths.append((source, cell.name, user.port, clock.name if clock else "-", luts, delay))
        elif cell.type == "TRELLIS_COMB" and user.port in LUT_INPUTS:
            for output in LUT_OUTPUTS:
                following = port_net(cell, output)
                if following is not None:
                    walk(source, following, luts + 1, delay, paths, depth + 1)


def collect():
    paths = []
    starts = []
    for name, net in ctx.nets:
        driver = net.driver.cell
        if name in SOURCES or (driver is not None and driver.type == "EHXPLLL" and net.driver.port == "LOCK"):
            starts.append((name, net))
    if len(starts) != 6:
        raise RuntimeError("found %d of the 6 sources (RESET_N, three SPI pins, two PLL LOCKs)" % len(starts))
    for name, net in sorted(starts, key=lambda start: start[0]):
        walk(name, net, 0, 0.0, paths, 0)
    return paths


# A failure is written into the table rather than raised, so that the routed
# design is still written and the audit of the table fails.
output = os.environ.get("ASYNC_PATHS", "async_paths.tsv")
with open(output, "w") as handle:
    handle.write("source\tsink\tport\tclock\tluts\troute_ns\ttotal_ns\n")
    try:
        paths = collect()
    except Exception as error:
        paths = []
        handle.write("ERROR\t%s\n" % error)
    for source, sink, port, clock, luts, route in paths:
        total = route + luts * LUT_NS + (LSR_SETUP_NS if port == "LSR" else 0.0)
        handle.write("%s\t%s\t%s\t%s\t%d\t%.2f\t%.2f\n" % (source, sink, port, clock, luts, route, total))
print("async paths: %d paths written to %s" % (len(paths), output))
