"""Made-up placed netlists for flow/reset_reach.py: one reset pair whose
first stage on clock b takes side a's reset through one LUT, a reset
crossing fed from a global line, and a same-clock flop that is not a
crossing. The first stage sits at the X given on the command line."""
import json
import sys

first_x, path = int(sys.argv[1]), sys.argv[2]


def ff(bel, clk, lsr, q, di=1):
    return {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": bel},
            "port_directions": {"CLK": "input", "LSR": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [clk], "LSR": [lsr], "DI": [di], "Q": [q]}}


def lut(bel, a, b, f):
    return {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": bel},
            "port_directions": {"A": "input", "B": "input", "F": "output"},
            "connections": {"A": [a], "B": [b], "F": [f]}}


# nets: 2 clk_a, 3 clk_b, 4 a_rst, 5 a_release, 6 b_clear, 7 b_first q,
# 8 global in, 9 global out, 10 flush first q, 11 b_rst, 12 own
cells = {
    "pair.a_root_TRELLIS_FF_Q": ff("X10/Y10/SLICEA", 2, 12, 4),
    "pair.a_release_TRELLIS_FF_Q": ff("X11/Y10/SLICEB", 2, 12, 5),
    "pair.b_clear_LUT4_Z": lut("X12/Y10/SLICEC", 4, 5, 6),
    "pair.b_first_TRELLIS_FF_Q": ff("X%d/Y10/SLICED" % first_x, 3, 6, 7),
    "root.in_TRELLIS_FF_Q": ff("X40/Y40/SLICEA", 2, 12, 8),
    "buf": {"type": "DCCA", "attributes": {"NEXTPNR_BEL": "X0/Y0/DCC"},
            "port_directions": {"CLKI": "input", "CLKO": "output"},
            "connections": {"CLKI": [8], "CLKO": [9]}},
    "flush.first_TRELLIS_FF_Q": ff("X90/Y90/SLICEA", 3, 9, 10),
    "local.first_TRELLIS_FF_Q": ff("X50/Y50/SLICEA", 3, 11, 13),
    "local.root_TRELLIS_FF_Q": ff("X51/Y50/SLICEA", 3, 12, 11),
}
with open(path, "w") as f:
    json.dump({"modules": {"top": {"cells": cells, "netnames": {}}}}, f)
