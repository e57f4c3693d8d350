# GEARING RESETS BESIDE THEIR I/O CELLS
# The reg_clk to sclk crossing of each gearing reset must stay within one sclk
# period, and the placer does not time it, so the flop that drives the reset
# is fixed next to the DDR cells of its bank. In one seed the transmit flop was
# placed 80 tiles away (7.62 ns against 6.67 ns).
SITES = {
    "u_clock_reset.rx_gear_reset_TRELLIS_FF_Q": "X2/Y65/SLICEA.FF0",     # bank 6, lanes at Y50 to Y83
    "u_clock_reset.tx_gear_reset_TRELLIS_FF_Q": "X124/Y84/SLICEA.FF0",   # bank 3, lanes at Y77 to Y89
}

for name, bel in SITES.items():
    if name not in ctx.cells:
        raise RuntimeError("pre-place: no cell %s in the netlist" % name)
    cell = ctx.cells[name]
    if str(ctx.getBelType(bel)) != str(cell.type):
        raise RuntimeError("pre-place: %s is not a %s site" % (bel, cell.type))
    cell.setAttr("BEL", bel)
    print("pre-place: %s fixed at %s" % (name, bel))
