# Keep the FIFO's flops and blocks at the left and the ingest's flops 40
# columns to the right, as in the full design, and leave the LUTs free.
ctx.createRectangularRegion("fifo_side", 2, 10, 30, 90)
ctx.createRectangularRegion("ingest_side", 70, 10, 98, 90)
for name, cell in ctx.cells:
    if cell.type not in ("DP16KD", "TRELLIS_FF"):
        continue
    if name.startswith("pixel_fifo."):
        ctx.constrainCellToRegion(name, "fifo_side")
    elif name.startswith("ingest."):
        ctx.constrainCellToRegion(name, "ingest_side")
