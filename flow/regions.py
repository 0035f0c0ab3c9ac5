# Placement regions of the units that run at their pins, run by nextpnr-ecp5
# before placement (--pre-place). Without them the heap placer spread the
# link receiver's 150 MHz training logic from its pins on the left edge to the
# middle of the top edge, and put the correction queue's read side and the
# control unit's correction-clock logic (TDD unit, counters) up to 100
# columns from the correction pins. Group 7's own RLS core is kept beside its
# multipliers, because the placer put 1,250 of its cells 60 to 120 columns
# away among the shared pipeline's and the estimator clock's worst path ran
# through them three times. Cells that packing made without a hierarchical
# name stay free.
REGIONS = [
    # name, cell prefix, x0, y0, x1, y1, fewest cells expected
    ("link", "link.", 1, 36, 40, 80, 1000),         # lanes at X0, Y47 to Y65
    ("cor", ("cor_tx.", "ctl.tdd_unit.", "ctl.cap_cor.", "ctl.cor_acc"), 96, 1, 125, 32, 300),   # correction pins at X126, Y11 to Y23
    ("udp", "udp_tx.", 60, 1, 104, 24, 500),         # RGMII pins at Y0, X74 to X85
    ("group7", "g_group[7].rls.", 1, 4, 56, 64, 10000),   # its multipliers at Y34, X1 to X38
    # The correction reset leaves with their inverters. Their root reaches
    # only the two leaves, so nothing pulled them to their loads, and the
    # trial placement at ce04dfa left them 100 columns from the correction
    # pins (runs/impl-release.md). Synthesis names both after the control
    # unit's leaf. The Ethernet root also drives the PHY reset pad, which
    # keeps it and its leaves near the RGMII pins.
    ("cor_leaf", "cor_ctl_leaf.", 96, 1, 125, 32, 2),
]

cells = []
for kv in ctx.cells:       # the binding's iterator works only in a plain loop
    cells.append(kv.first)

for name, prefix, x0, y0, x1, y1, fewest in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    members = [c for c in cells if c.startswith(prefix)]   # prefix may be a tuple
    if len(members) < fewest:
        raise RuntimeError("regions: only %d %s cells found" % (len(members), name))
    for c in members:
        ctx.constrainCellToRegion(c, name)
    print("regions: %d %s cells in X%d to X%d, Y%d to Y%d" % (len(members), name, x0, x1, y0, y1))
