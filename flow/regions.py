# Placement region of the link receiver, run by nextpnr-ecp5 before placement
# (--pre-place). Its lane inputs are on the left edge (X0, Y47 to Y65), and
# without the region the heap placer spread the 150 MHz training logic from the
# pins to the middle of the top edge. Cells that packing made without a
# hierarchical name stay free.
X0, Y0, X1, Y1 = 1, 36, 40, 80

ctx.createRectangularRegion("link", X0, Y0, X1, Y1)
count = 0
for kv in ctx.cells:
    if kv.first.startswith("link."):
        ctx.constrainCellToRegion(kv.first, "link")
        count += 1
if count < 1000:
    raise RuntimeError("regions: only %d link cells found" % count)
print("regions: %d link cells in X%d to X%d, Y%d to Y%d" % (count, X0, X1, Y0, Y1))
