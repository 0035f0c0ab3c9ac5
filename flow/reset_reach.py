"""Reach of the reset paths between clocks in a placed netlist.

Every synchronizer first stage of a crossing (jc_reset_pair, jc_afifo,
jc_reset_cross) takes the reset of another clock from flops of that clock,
through LUTs. Each such path, from the source flop through each LUT to the
first stage, must fit in a rectangle whose width plus height is at most
--max-tiles tiles. A path through a DCCA runs on a global
line and is not counted. Exit status 1 on a path over the limit, a cell
without a placement, or a count of first stages other than --first-stages.
"""
import argparse
import collections
import json
import re
import sys

FIRST_RE = re.compile(r"(^|\.)(a_first|b_first|wr_first|rd_first|first)_TRELLIS_FF_Q$")
LOC_RE = re.compile(r"^X(\d+)/Y(\d+)/")
COMB_ARCS = {"F": ("A", "B", "C", "D"), "OFX": ("A", "B", "C", "D", "M")}


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("placed")
    ap.add_argument("--max-tiles", type=int, required=True)
    ap.add_argument("--first-stages", type=int, required=True)
    args = ap.parse_args()

    with open(args.placed) as f:
        top = next(iter(json.load(f)["modules"].values()))
    cells = top["cells"]

    drivers = {}
    for cname, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (cname, port)

    def net(cname, port):
        bits = cells[cname]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def loc(cname):
        m = LOC_RE.match(cells[cname].get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not m:
            failures.append(f"{cname} has no placement")
            return (0, 0)
        return int(m.group(1)), int(m.group(2))

    def walk(bit, trail, found):
        """Paths back from a net to flops, each as the list of cells."""
        if bit not in drivers:
            return
        cname, port = drivers[bit]
        kind = cells[cname]["type"]
        if cname in trail:
            return
        if kind == "TRELLIS_FF":
            found.append([cname] + trail)
        elif kind == "TRELLIS_COMB":
            for iport in COMB_ARCS.get(port, ()):
                ib = net(cname, iport)
                if ib is not None:
                    walk(ib, [cname] + trail, found)
        elif kind == "DCCA":
            found.append(None)

    failures = []
    firsts = 0
    worst = collections.Counter()
    for cname, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_FF" or not FIRST_RE.search(cname) or net(cname, "LSR") is None:
            continue
        paths = []
        walk(net(cname, "LSR"), [cname], paths)
        far = [p for p in paths if p is None or net(p[0], "CLK") != net(cname, "CLK")]
        if not far:
            continue
        firsts += 1
        for path in far:
            if path is None:
                print(f"{cname}: from a global line")
                continue
            spots = [loc(c) for c in path]
            xs, ys = [x for x, _ in spots], [y for _, y in spots]
            tiles = max(xs) - min(xs) + max(ys) - min(ys)
            worst[cname] = max(worst[cname], tiles)
            print(f"{cname}: from {path[0]} at X{spots[0][0]}/Y{spots[0][1]}, "
                  f"{len(path) - 2} LUTs, {tiles} tiles")
            if tiles > args.max_tiles:
                failures.append(f"{path[0]} -> {cname}: {tiles} tiles, limit {args.max_tiles}")
    if firsts != args.first_stages:
        failures.append(f"{firsts} first stages of reset paths between clocks, expected {args.first_stages}")
    print(f"{firsts} first stages, longest fabric path {max(worst.values(), default=0)} tiles, "
          f"limit {args.max_tiles}")
    for f in sorted(set(failures)):
        print("FAIL:", f)
    print("reset reach:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
