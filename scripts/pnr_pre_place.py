import re


def fix_sites(sites, paired=True):
    for name, bel in sites.items():
        if name not in ctx.cells:
            raise RuntimeError("pre-place: no cell %s in the netlist" % name)
        cell = ctx.cells[name]
        if str(ctx.getBelType(bel)) != str(cell.type):
            raise RuntimeError("pre-place: %s is not a %s site" % (bel, cell.type))
        cell.setAttr("BEL", bel)
        print("pre-place: %s fixed at %s" % (name, bel))
        if cell.type == "TRELLIS_FF" and paired:
            fix_paired_lut(cell, bel)


# The packer pairs a flop whose data input is a LUT output with that LUT in
# one slice, and nextpnr aborts during placement if only the flop is fixed.
# The LUT goes into the same slice, LUT 0 for flop 0 and LUT 1 for flop 1.
def fix_paired_lut(flop, bel):
    for port_name, port in flop.ports:
        if port_name == "DI" and port.net is not None:
            lut = port.net.driver.cell
            if lut is None or lut.type != "TRELLIS_COMB":
                raise RuntimeError("pre-place: %s takes its data from no LUT" % flop.name)
            lut_bel = bel.replace(".FF0", ".K0").replace(".FF1", ".K1")
            lut.setAttr("BEL", lut_bel)
            print("pre-place: %s fixed at %s with its flop" % (lut.name, lut_bel))


def cells_matching(pattern, count):
    # nextpnr's cell map can be walked only by a plain loop, not a comprehension
    names = []
    for name, _ in ctx.cells:
        if re.fullmatch(pattern, name):
            names.append(name)
    names.sort()
    if len(names) != count:
        raise RuntimeError("pre-place: %d cells match %s, expected %d" % (len(names), pattern, count))
    return names


def q_bit(name):
    for port_name, port in ctx.cells[name].ports:
        if port_name == "Q" and port.net is not None:
            match = re.fullmatch(r".*\[(\d+)\]", port.net.name)
            if match:
                return int(match.group(1))
    raise RuntimeError("pre-place: cannot tell the output bit of %s" % name)


# GEARING RESETS BESIDE THEIR I/O CELLS
# The reg_clk to sclk crossing of each gearing reset must stay within one sclk
# period, and the placer does not time it, so the flop that drives the reset
# is fixed next to the DDR cells of its bank. In one seed the transmit flop was
# placed 80 tiles away (7.62 ns against 6.67 ns).
fix_sites({
    "u_clock_reset.rx_gear_reset_TRELLIS_FF_Q": "X2/Y65/SLICEA.FF0",     # bank 6, lanes at Y50 to Y83
    "u_clock_reset.tx_gear_reset_TRELLIS_FF_Q": "X124/Y84/SLICEA.FF0",   # bank 3, lanes at Y77 to Y89
})

# TRANSMIT LINE BUFFER BESIDE BANK 3
# The framer reads the line buffer and drives the transmit pins, and the core
# writes it across a clock crossing that the placer does not time. Left free,
# the six blocks and the framer with them were placed 60 tiles from bank 3 in
# one seed, and tx_sclk failed on the route to the output register (145.7 MHz
# against 150 MHz). The blocks are fixed in the block-RAM row next to the pins.
fix_sites({
    "u_link_tx.blocks[0].ram": "X107/Y82/EBR1",
    "u_link_tx.blocks[1].ram": "X109/Y82/EBR2",
    "u_link_tx.blocks[2].ram": "X111/Y82/EBR3",
    "u_link_tx.blocks[3].ram": "X114/Y82/EBR0",
    "u_link_tx.blocks[4].ram": "X116/Y82/EBR1",
    "u_link_tx.blocks[5].ram": "X118/Y82/EBR2",
})

# RX AND TX RESETS BESIDE THEIR REQUEST FLOPS
# RESET_N and PLL_TX LOCK set a reg_clk request flop, and the request flop
# sets the three stages of the domain's synchronizer. Both are fixed side by
# side, so that the crossing to the link clock is one short route and the
# long route from the pin or the PLL lies in reg_clk. Left free, the receive
# synchronizer was pulled towards RESET_N at the top. Its crossing to rx_sclk
# once took 6.72 ns against 6.67 ns, and at reach 9 its own fanout to the lane
# trainers failed rx_sclk in two seeds of four. Each synchronizer sits near the
# middle of its own loads.
def fix_reset(domain, x, y):
    fix_sites({
        "u_clock_reset.%s_reset_sync.stages_TRELLIS_FF_Q" % domain: "X%d/Y%d/SLICEA.FF0" % (x, y),
        "u_clock_reset.%s_reset_sync.stages_TRELLIS_FF_Q_1" % domain: "X%d/Y%d/SLICEA.FF1" % (x, y),
        "%s_reset_TRELLIS_FF_Q" % domain: "X%d/Y%d/SLICEB.FF0" % (x, y),
        "u_clock_reset.%s_reset_request_TRELLIS_FF_Q" % domain: "X%d/Y%d/SLICEA.FF0" % (x + 1, y),
    })


fix_reset("rx", 12, 60)     # receive link beside bank 6
fix_reset("tx", 120, 74)    # transmit link beside bank 3

# FRAMER OUTPUT REGISTER BESIDE THE TRANSMIT LANES
# The framer's other fixed neighbours are the line-buffer blocks. Its launch
# data, width and packet events are untimed crossings to the sequencer, the
# configuration and the register block, and in one seed they held the framer
# 60 rows above its pins. The 16 output flops are fixed next to the IOLOGIC
# of their own lane, four to a lane, so that the framer's output side ends
# at fixed cells too.
LANE_ROWS = (77, 80, 86, 89)
tx_half_sites = {}
for name in cells_matching(r"u_link_tx\.framer\.tx_half_TRELLIS_FF_Q(_\d+)?", 16):
    bit = q_bit(name)
    slot = ("SLICEA.FF0", "SLICEA.FF1", "SLICEB.FF0", "SLICEB.FF1")[bit % 4]
    tx_half_sites[name] = "X123/Y%d/%s" % (LANE_ROWS[bit // 4], slot)
fix_sites(tx_half_sites)

# PLL_CORE LOCK FLOP BESIDE THE PLL
# nextpnr does not time a route from LOCK, so the placer would pull the flop
# towards its many loads and away from the PLL at the upper-left corner. The
# flop that LOCK drives alone is fixed in the first slice column beside the
# PLL, and the routes to its loads are timed in core_pll or reported as
# crossings from it.
fix_sites({
    "u_clock_reset.core_unlocked_TRELLIS_FF_Q": "X2/Y5/SLICEA.FF0",
})

# SPI PIN SYNCHRONIZERS BESIDE BANK 1
# The host port budget takes at most 4 ns of routing from each SPI pin to the
# first flop of its synchronizer, and MOSI within 2 ns of SCK, but the placer
# does not time a path from an input pin. The three first flops are fixed in
# the slice row under their pads (B13 and B14 at column 76, A14 at column 78),
# with their data straight from the pad.
def fix_pin_flop(name, pin, bel):
    if name not in ctx.cells:
        raise RuntimeError("pre-place: no cell %s in the netlist" % name)
    inputs = []
    for port_name, port in ctx.cells[name].ports:
        if port_name in ("DI", "M") and port.net is not None:
            inputs.append(port.net.name)
    if inputs != [pin]:
        raise RuntimeError("pre-place: %s takes its data from %s, not %s" % (name, inputs, pin))
    fix_sites({name: bel}, paired=False)


fix_pin_flop("u_ctrl.slave.sck_pipe_TRELLIS_FF_Q", "spi_sck$TRELLIS_IO_IN", "X76/Y2/SLICEA.FF0")
fix_pin_flop("u_ctrl.slave.cs_n_pipe_TRELLIS_FF_Q", "spi_cs_n$TRELLIS_IO_IN", "X76/Y2/SLICEA.FF1")
fix_pin_flop("u_ctrl.slave.mosi_pipe_TRELLIS_FF_Q", "spi_mosi$TRELLIS_IO_IN", "X78/Y2/SLICEA.FF0")
