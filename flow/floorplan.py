# Floorplan of the multipliers and block RAMs, run by nextpnr-ecp5 before
# packing (--pre-pack). Every MULT18X18D and DP16KD cell of the image gets a
# fixed site, so that the sums of products of the shared RLS pipeline sit in
# neighbouring sites in the order of its cycles, group 7's core sits apart in
# one row, and each group's window buffers stay together. Without it the heap
# placer spread the pipeline's five-term sums over up to 100 columns and each
# group's buffers over the whole width (runs/impl-route.md).
#
# The device has three multiplier rows (Y10, Y34, Y58) and four block RAM
# rows (Y22, Y46, Y70, Y82), each of 13 blocks of four sites. A cell that no
# rule takes, a rule that takes a different number of cells than it expects,
# or a site taken twice stops the run.
import re

MULT_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70, 82)


def site_table(kind):
    """Sites of one type as table[y][block] = four names in column order."""
    rows = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != kind:
            continue
        loc = ctx.getBelLocation(bel)
        rows.setdefault(loc.y, []).append((loc.x, loc.z, str(bel)))
    table = {}
    for y, sites in rows.items():
        sites.sort()
        if len(sites) != 52:
            raise RuntimeError("floorplan: %s row Y%d has %d sites, expected 52" % (kind, y, len(sites)))
        table[y] = [[s[2] for s in sites[4 * b:4 * b + 4]] for b in range(13)]
    want = MULT_ROWS if kind == "MULT18X18D" else EBR_ROWS
    if tuple(sorted(table)) != want:
        raise RuntimeError("floorplan: %s rows %s, expected %s" % (kind, sorted(table), want))
    return table


def run(table, y, blocks, reverse=False):
    """Sites of the given blocks of row y, left to right or right to left."""
    sites = [s for b in blocks for s in table[y][b]]
    return sites[::-1] if reverse else sites


mult = site_table("MULT18X18D")
ebr = site_table("DP16KD")

# Shared pipeline: its multipliers in the order of its cycles, snaking through
# blocks 5 to 12 of the three rows. Row Y10 left to right holds the 30 terms
# of P times the regressor (cycle 0) and two quadratic-form products; row Y34
# right to left the rest of the quadratic form (6), the Newton steps (12, 14),
# the gain (16) and the P update products (19); row Y58 left to right the tap
# step products (20), the a-priori fit (14) and the spectrum (23).
P = "rls_pipe."
pipe_order = (
    [P + "g_pv[%d].g_term[%d].u_mul.u_mult" % (k, j) for k in range(6) for j in range(5)]
    + [P + "g_q[%d].u_mul.u_mult" % k for k in range(6)]
    + [P + "u_newton_1.u_mult", P + "u_newton_2.u_mult"]
    + [P + "g_k[%d].u_mul.u_mult" % k for k in range(6)]
    + [P + "g_pu[%d].%s.u_mul_%s.u_mult" % (w, "g_imag" if w in (0, 3, 6) else "g_real", ab)
       for w in range(9) for ab in "ab"]
    + [P + "g_t[%d].u_mul_%s.u_mult" % (i, part) for i in range(3) for part in ("re_a", "re_b", "im_a", "im_b")]
    + [P + "g_fit_mul[%d].g_term[%d].u_mul.u_mult" % (p, k) for p in range(2) for k in range(6)]
    + [P + "g_spec_mul[%d].g_term[%d].u_mul.u_mult" % (s, i) for s in range(3) for i in range(2)]
)
PIPE = range(5, 13)
# Row Y34 holds 30 of its 32 sites; the two left over are its leftmost.
pipe_mult_sites = run(mult, 10, PIPE) + run(mult, 34, PIPE, reverse=True)[:30] + run(mult, 58, PIPE)

# Groups p and p + 4 share a correlator, so their buffers are neighbours:
# groups 3 and 2 sit straight above groups 7 and 6 of row Y46, and the pairs
# 1 and 5, 0 and 4 take the next blocks of rows Y70 and Y82. Group g takes
# blocks 2k and 2k + 1 of row Y70 and block 2k of row Y82.
UPPER_BLOCKS = {3: 0, 1: 1, 5: 2, 2: 3, 0: 4, 4: 5}

# Each wrapper's four block RAMs (job RAM and corrections) take the block
# its group's window buffers leave free: block 2k + 1 of row Y82 for groups
# 0 to 5, block 7 of row Y46 for group 6 and block 3 of row Y46 for group 7,
# whose seed ROM stays in row Y22.
RLS_SITES = {g: run(ebr, 82, [2 * k + 1]) for g, k in UPPER_BLOCKS.items()}
RLS_SITES[6] = run(ebr, 46, [7])

# (pattern, expected count, sites); cells that match a pattern are placed in
# name order, except the pipeline's multipliers, which follow pipe_order.
# The pipeline takes the right two thirds of the multiplier rows, with its
# rings beside the products that read them, so that the link receiver can
# sit at its pins on the left edge. Group 7 keeps the left third.
EBR_RULES = [
    (r"rls_pipe\.u_old_c22\.", 9, run(ebr, 22, range(5, 8))),
    (r"rls_pipe\.seed_rom\.", 1, run(ebr, 22, [11])),
    (r"rls_pipe\.u_taps_c(14|25)\.", 12, run(ebr, 46, range(8, 11))),
    (r"rls_pipe\.u_spec_c26\.", 4, run(ebr, 46, [12])),
    (r"extraction\.", 1, run(ebr, 22, [4])),
    (r"extract_queue\.", 2, run(ebr, 22, [4])[1:3]),
    (r"g_group\[7\]\.rls\.", 5, run(ebr, 22, [3])[:1] + run(ebr, 46, [3])),
    (r"g_group\[7\]\.group\.", 12, run(ebr, 46, range(0, 3))),
    (r"g_group\[6\]\.group\.", 12, run(ebr, 46, range(4, 7))),
] + [
    (r"g_group\[%d\]\.group\." % g, 12, run(ebr, 70, [2 * k, 2 * k + 1]) + run(ebr, 82, [2 * k]))
    for g, k in UPPER_BLOCKS.items()
] + [
    (r"g_group\[%d\]\.rls\." % g, 4, sites) for g, sites in RLS_SITES.items()
] + [
    (r"ctl\.", 7, run(ebr, 22, range(0, 2))),
    (r"udp_tx\.", 5, run(ebr, 22, range(9, 11))),
    (r"cor_tx\.", 1, run(ebr, 22, [12])),
]
MULT_RULES = [
    (r"rls_pipe\.", 92, None),
    (r"g_group\[7\]\.rls\.", 14, run(mult, 34, range(0, 4))),
]


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


def assign(kind, rules):
    cells = []
    for kv in ctx.cells:       # the binding's iterator works only in a plain loop
        if kv.second.type == kind:
            cells.append(kv.first)
    cells.sort(key=natural)
    placed = {}
    for pattern, count, sites in rules:
        taken = [n for n in cells if n not in placed and re.match(pattern, n)]
        if len(taken) != count:
            raise RuntimeError("floorplan: %s rule %s takes %d cells, expected %d" % (kind, pattern, len(taken), count))
        if sites is None:
            if sorted(taken) != sorted(pipe_order):
                missing = sorted(set(pipe_order) - set(taken))[:3]
                raise RuntimeError("floorplan: pipeline multipliers differ from the expected names, e.g. %s" % missing)
            taken, sites = pipe_order, pipe_mult_sites
        if len(sites) < len(taken):
            raise RuntimeError("floorplan: rule %s has %d sites for %d cells" % (pattern, len(sites), len(taken)))
        for n, s in zip(taken, sites):
            placed[n] = s
    left = [n for n in cells if n not in placed]
    if left:
        raise RuntimeError("floorplan: %d %s cells have no rule, e.g. %s" % (len(left), kind, left[0]))
    if len(set(placed.values())) != len(placed):
        raise RuntimeError("floorplan: a %s site is taken twice" % kind)
    for n, s in placed.items():
        ctx.cells[n].setAttr("BEL", s)
    print("floorplan: %d %s cells placed" % (len(placed), kind))


assign("MULT18X18D", MULT_RULES)
assign("DP16KD", EBR_RULES)
