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
import re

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

# The shared pipeline's six five-term sums of P times the regressor, each
# beside its own five multipliers. flow/floorplan.py puts product j of part k
# at site 5k + j of blocks 5 to 12 of multiplier row Y10. Without a region the
# placer put all six sum trees at X100 to X121, up to 60 columns from the
# multipliers of parts 0 to 2, and router1 spent more than half of its search
# on those products' nets and the rest of the pipeline's
# (runs/place-57b1da0.md). A region holds each part's registers: its products
# (pv_c2), the two pair sums, the fifth term and the four-term sum. The
# adders are placed freely and follow them (runs/place-868d687.md).
PV_ROW, PV_BLOCKS = 10, range(5, 13)
PV_NETS = {"pv_c2": 180, "pair_a_c3": 32, "pair_b_c3": 32, "fifth_c3": 32, "four_c4": 32, "fifth_c4": 32}
PV_FEWEST_FF = 5 * 32 + 5 * 32       # kept bits of the products and registers of one part


pv_members = set()


def pv_regions():
    row = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "MULT18X18D":
            loc = ctx.getBelLocation(bel)
            if loc.y == PV_ROW:
                row.append((loc.x, loc.z))
    row.sort()
    if len(row) != 52:
        raise RuntimeError("regions: multiplier row Y%d has %d sites, expected 52" % (PV_ROW, len(row)))
    sites = [row[4 * b + i] for b in PV_BLOCKS for i in range(4)]
    members = {k: [] for k in range(6)}
    net_re = re.compile(r"^rls_pipe\.(%s)\[(\d+)\]$" % "|".join(PV_NETS))
    for name in cells:
        if not name.startswith("rls_pipe.") or ctx.cells[name].type != "TRELLIS_FF":
            continue
        q = ctx.cells[name].ports["Q"].net
        m = net_re.match(q.name) if q is not None else None
        if m:
            k = int(m.group(2)) // PV_NETS[m.group(1)]
            members[k].append(name)
    for k in range(6):
        xs = [sites[5 * k + j][0] for j in range(5)]
        x0, x1, y0, y1 = min(xs) - 1, max(xs) + 2, 3, 22
        if len(members[k]) < PV_FEWEST_FF:
            raise RuntimeError("regions: part %d of the pipeline's sums has %d flops, expected %d"
                               % (k, len(members[k]), PV_FEWEST_FF))
        ctx.createRectangularRegion("pv%d" % k, x0, y0, x1, y1)
        for c in members[k]:
            ctx.constrainCellToRegion(c, "pv%d" % k)
            pv_members.add(c)
        print("regions: %d flops of the pipeline's sum %d in X%d to X%d, Y%d to Y%d"
              % (len(members[k]), k, x0, x1, y0, y1))


# Reset paths between clocks. Every synchronizer first stage of a crossing
# (the two ends of each jc_reset_pair and jc_afifo, and each jc_reset_cross)
# is kept in one small block of tiles with the flops of the other clock whose
# resets clear it and the LUTs between them, so that the path is a few tiles
# long on every placement. That did not hold the routed delay within one
# period on seed 4 of 261e181, where the paths whose clear LUT reads the
# estimator reset's global line took up to 8.761 ns (runs/place-a0822a7.md).
# A path through a DCCA runs on a global line and needs no block. Left to the
# placer, the control unit's correction pair took its control reset 8.195 ns
# after the flop, 57 ps over its bound (runs/place-868d687.md).
#
# Every flop of a tile must share its clock and reset, so each of these flops
# and every other set of at most eight flops with an asynchronous reset of
# its own takes a tile that holds nothing else of theirs. The strict
# legaliser placed such sets last and searched without end for a tile free of
# flops once there was none (runs/place-a0822a7.md). The blocks therefore
# hold these sets alone: every other region, and a region of the rest of the
# die for the cells that have none, leaves the blocks' tiles out. The link
# FIFO's paths stay beside the link pins, the rest sit between the correction
# and UDP regions. Fixed sites were tried instead, and nextpnr 0.11
# aborted in its annealing ("slot == nullptr") on every seed.
RESET_FIRST_RE = re.compile(r"(^|\.)(a_first|b_first|wr_first|rd_first|first)_TRELLIS_FF_Q$")
RESET_FIRST_STAGES = 18
SMALL_SET = 8
RESET_BLOCKS = [
    # name, taken when a cell of the group starts with, x0, y0, x1, y1
    ("reset_link", "link.", 2, 50, 9, 60),
    ("reset_hub", "", 88, 25, 95, 33),
]


def reset_blocks():
    def driver(net):
        return None if net is None or net.driver.cell is None else net.driver.cell

    def clock(cell):
        port = cell.ports["CLK"] if "CLK" in cell.ports else None
        return None if port is None or port.net is None else port.net.name

    def carry(cell):
        return any(p in cell.ports and cell.ports[p].net is not None for p in ("FCI", "FCO"))

    owner = {}

    def take(members):
        block = next(b[0] for b in RESET_BLOCKS if any(c.startswith(b[1]) for c in members))
        for c in members:
            if owner.setdefault(c, block) != block:
                raise RuntimeError("regions: %s is in the reset paths of two blocks" % c)

    found = 0
    for name in cells:
        if not RESET_FIRST_RE.search(name) or ctx.cells[name].type != "TRELLIS_FF":
            continue
        first = ctx.cells[name]
        sources, path, via_global = set(), [], False
        todo, seen = [first.ports["LSR"].net], set()
        while todo:
            cell = driver(todo.pop())
            if cell is None or cell.name in seen:
                continue
            seen.add(cell.name)
            if cell.type == "TRELLIS_FF":
                if clock(cell) != clock(first):
                    sources.add(cell.name)
            elif cell.type == "TRELLIS_COMB":
                if not carry(cell):
                    path.append(cell.name)
                for port in ("A", "B", "C", "D"):
                    if port in cell.ports and cell.ports[port].net is not None:
                        todo.append(cell.ports[port].net)
            elif cell.type == "DCCA":
                via_global = True
        if not sources and not via_global:
            continue
        found += 1
        take([name] + path + sorted(sources))
    if found != RESET_FIRST_STAGES:
        raise RuntimeError("regions: %d first stages of reset paths between clocks, expected %d"
                           % (found, RESET_FIRST_STAGES))

    sets = {}
    for name in cells:
        cell = ctx.cells[name]
        if cell.type == "TRELLIS_FF" and "LSR" in cell.ports and cell.ports["LSR"].net is not None:
            key = (clock(cell), cell.ports["LSR"].net.name, str(cell.params["SRMODE"]))
            sets.setdefault(key, []).append(name)
    small = 0
    for key, members in sets.items():
        if len(members) <= SMALL_SET and key[2] == "ASYNC":
            take(members)
            small += 1

    # The packer ties a flop to the LUT that drives its data input, and a
    # block must hold both, or the legaliser finds no site for the pair.
    for name, block in list(owner.items()):
        cell = ctx.cells[name]
        if cell.type != "TRELLIS_FF" or "DI" not in cell.ports or cell.ports["DI"].net is None:
            continue
        lut = driver(cell.ports["DI"].net)
        if lut is not None and lut.type == "TRELLIS_COMB" and not carry(lut):
            if owner.setdefault(lut.name, block) != block:
                raise RuntimeError("regions: %s is in the reset paths of two blocks" % lut.name)

    block_tiles = set()
    for block, _, x0, y0, x1, y1 in RESET_BLOCKS:
        ctx.createRectangularRegion(block, x0, y0, x1, y1)
        members = sorted(c for c, b in owner.items() if b == block)
        for c in members:
            ctx.constrainCellToRegion(c, block)
        block_tiles |= {(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)}
        print("regions: %d cells of reset paths between clocks and small reset sets in X%d to X%d, Y%d to Y%d"
              % (len(members), x0, x1, y0, y1))
    print("regions: %d small asynchronous reset sets in the blocks" % small)
    return owner, block_tiles


def region_without(name, x0, y0, x1, y1, holes):
    """A rectangular region less the tiles in holes."""
    ctx.createRectangularRegion(name, 1, 1, 0, 0)     # empty, filled below
    for bel in bels:
        loc = ctx.getBelLocation(bel)
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1 and (loc.x, loc.y) not in holes:
            ctx.addBelToRegion(name, bel)


bels = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
        bels.append(bel)

pv_regions()
in_block, block_tiles = reset_blocks()

constrained = set(in_block)
for name, prefix, x0, y0, x1, y1, fewest in REGIONS:
    region_without(name, x0, y0, x1, y1, block_tiles)
    members = [c for c in cells if c.startswith(prefix)]   # prefix may be a tuple
    if len(members) < fewest:
        raise RuntimeError("regions: only %d %s cells found" % (len(members), name))
    for c in members:
        if c not in in_block:
            ctx.constrainCellToRegion(c, name)
            constrained.add(c)
    print("regions: %d %s cells in X%d to X%d, Y%d to Y%d, %d of them in the reset blocks"
          % (len(members), name, x0, x1, y0, y1, sum(c in in_block for c in members)))

# The rest of the die for every other logic cell, so that the blocks stay
# free for their own sets.
region_without("rest", 0, 0, 10000, 10000, block_tiles)
rest = 0
for name in cells:
    if name not in constrained and name not in pv_members and \
            ctx.cells[name].type in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
        ctx.constrainCellToRegion(name, "rest")
        rest += 1
print("regions: %d other logic cells outside the reset blocks" % rest)
