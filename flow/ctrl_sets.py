"""Flop control sets of a synth_ecp5 netlist.

Every flop of an ECP5 logic tile must share its clock and its LSR signal and
mode, so a set of flops with its own clock and LSR takes whole tiles. Sets of
at most eight flops with an asynchronous reset are kept in blocks of tiles
of their own by flow/regions.py. A small set with a synchronous reset is
left to the static placer's strict legaliser, which searches without end for
a free tile once every tile holds flops. Exit status 1 when there are more than
--max-sync-small such sets.
"""
import argparse
import collections
import json
import sys

SMALL = 8


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("netlist")
    ap.add_argument("--top", default="jc_top")
    ap.add_argument("--max-sync-small", type=int, required=True)
    args = ap.parse_args()

    with open(args.netlist) as f:
        top = json.load(f)["modules"][args.top]
    sets = collections.defaultdict(list)
    for name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        con = cell["connections"]
        lsr = con.get("LSR", ["0"])[0]
        if not isinstance(lsr, int):
            key = (con["CLK"][0], None, "")
        else:
            key = (con["CLK"][0], lsr, cell["parameters"].get("SRMODE", "LSR_OVER_CE"))
        sets[key].append(name)
    if not sets:
        print("FAIL: no TRELLIS_FF in the netlist")
        return 1

    kinds = collections.Counter()
    sync_small = []
    for key, members in sets.items():
        mode = "none" if key[1] is None else ("async" if key[2] == "ASYNC" else "sync")
        size = "small" if len(members) <= SMALL else "large"
        kinds[(mode, size)] += 1
        if mode == "sync" and size == "small":
            sync_small.append(sorted(members))
    print(f"{sum(len(m) for m in sets.values())} flops in {len(sets)} control sets")
    for (mode, size), count in sorted(kinds.items()):
        print(f"  {mode:5} reset, {size:5}: {count} sets")
    for members in sorted(sync_small):
        print(f"  small synchronous set of {len(members)}: {members[0]}")
    if len(sync_small) > args.max_sync_small:
        print(f"FAIL: {len(sync_small)} synchronous sets of at most {SMALL} flops, limit {args.max_sync_small}")
        return 1
    print("control sets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
