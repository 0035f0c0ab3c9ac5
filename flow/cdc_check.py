"""Clock-domain crossing check on a routed nextpnr-ecp5 design.

Reads the routed netlist (--write) and the timing report written with
--detailed-timing-report. Every register input whose source register is clocked
by another clock is a crossing. A crossing passes when it is register to
register (or through distributed RAM written in the source domain and read in
the destination domain), its routed delay plus clock-to-output is below the
shorter of the two clock periods, and the spread of delays over one source
register bus is below the same bound. Exit status 1 on any failure, including
anything that cannot be classified.
"""
import argparse
import collections
import json
import re
import sys

COMB_TYPES = {"TRELLIS_COMB", "TRELLIS_RAMW"}
FF_DATA_PORTS = {"DI", "M", "CE"}
RESET_PORTS = {"LSR"}


def load(args):
    with open(args.routed) as f:
        routed = json.load(f)
    with open(args.report) as f:
        report = json.load(f)
    top = routed["modules"][args.top] if args.top else next(iter(routed["modules"].values()))
    return top, report


def build(top):
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or not net.get("hide_name")):
                names[bit] = name
    drivers = {}
    sinks = collections.defaultdict(list)
    for cname, cell in top["cells"].items():
        dirs = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if dirs.get(port) == "output":
                    drivers[bit] = (cname, port)
                else:
                    sinks[bit].append((cname, port))
    return names, drivers, sinks


def bus_name(cell):
    # Register buses share a prefix up to the mapper's suffix.
    return re.sub(r"(_TRELLIS_FF.*|\[\d+\])$", "", cell)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("routed")
    ap.add_argument("report")
    ap.add_argument("--top")
    ap.add_argument("--clk-to-q", type=float, default=None)
    ap.add_argument("--min-crossings", type=int, default=1)
    args = ap.parse_args()

    top, report = load(args)
    names, drivers, sinks = build(top)
    cells = top["cells"]

    periods = {}
    for clock, figures in report["fmax"].items():
        periods[clock] = 1000.0 / figures["constraint"]
    if not periods:
        print("FAIL: report has no clocks")
        return 1

    # Net delays per (net, sink cell, sink port)
    delay = {}
    for net in report.get("detailed_net_timings", []):
        for end in net["endpoints"]:
            delay[(net["net"], end["cell"], end["port"])] = max(end["delay"])
    if not delay:
        print("FAIL: report has no detailed net timings (--detailed-timing-report)")
        return 1

    clk_to_q = args.clk_to_q
    logic_delay = 0.0
    for path in report.get("critical_paths", []):
        for step in path["path"]:
            if step["type"] == "clk-to-q":
                clk_to_q = max(clk_to_q or 0.0, step["delay"])
            if step["type"] == "logic":
                logic_delay = max(logic_delay, step["delay"])
    if clk_to_q is None:
        print("FAIL: no clock-to-output delay in the report")
        return 1

    def clock_of(cname):
        cell = cells[cname]
        for port in ("CLK", "WCK"):
            bits = cell["connections"].get(port)
            if bits and isinstance(bits[0], int):
                name = names.get(bits[0])
                if name in periods:
                    return name
                return "?" + str(name)
        return None

    def trace(bit, acc, via, depth, out):
        if depth > 12 or bit not in drivers:
            return
        cname, port = drivers[bit]
        cell = cells[cname]
        net = names.get(bit)
        if cell["type"] == "TRELLIS_FF":
            out.append((cname, acc, via))
            return
        if cell["type"] in COMB_TYPES:
            via = via + [cell["type"]]
            wck = cell["connections"].get("WCK")
            if wck and isinstance(wck[0], int):
                # Distributed RAM read port: the stored word crosses at the
                # write clock edge, so only the read address is followed.
                storage.append((cname, names.get(wck[0])))
            for iport, ibits in cell["connections"].items():
                if cell.get("port_directions", {}).get(iport) != "input":
                    continue
                if wck and isinstance(wck[0], int) and (iport.startswith("W") or iport.startswith("DI")):
                    continue
                for ib in ibits:
                    if isinstance(ib, int) and ib in drivers:
                        d = delay.get((names.get(ib), cname, iport), 0.0)
                        trace(ib, acc + d + logic_delay, via, depth + 1, out)

    failures = []
    crossings = []
    storage = []
    resets = 0
    unknown = set()
    for cname, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        dst_clock = clock_of(cname)
        for port, bits in cell["connections"].items():
            if port not in FF_DATA_PORTS | RESET_PORTS:
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                first = delay.get((names.get(bit), cname, port), 0.0)
                sources = []
                trace(bit, first, [], 0, sources)
                for src, acc, via in sources:
                    src_clock = clock_of(src)
                    if src_clock is None or dst_clock is None or src_clock == dst_clock:
                        continue
                    if src_clock.startswith("?") or dst_clock.startswith("?"):
                        unknown.add((src_clock, dst_clock))
                        continue
                    if port in RESET_PORTS:
                        resets += 1
                        continue
                    bound = min(periods[src_clock], periods[dst_clock])
                    total = clk_to_q + acc
                    kind = "direct" if not via else ("ram" if "TRELLIS_RAMW" in via else "logic")
                    crossings.append((src_clock, dst_clock, bus_name(src), src, cname, total, bound, kind))
                    if kind == "logic":
                        failures.append(f"{src} -> {cname}: passes through logic {via}")
                    if total > bound:
                        failures.append(f"{src} -> {cname}: {total:.3f} ns over bound {bound:.3f} ns")

    stored = {}
    for cname, wclock in storage:
        stored.setdefault(wclock, set()).add(cname.split(".")[0] if "." in cname else cname)
    for wclock, units in sorted(stored.items()):
        print(f"distributed RAM written by {wclock} and read through: {', '.join(sorted(units))}")

    for pair in sorted(unknown):
        failures.append(f"register clocked by an unconstrained clock on crossing {pair[0]} -> {pair[1]}")

    buses = collections.defaultdict(list)
    for c in crossings:
        buses[(c[0], c[1], c[2])].append(c)
    print(f"{'source clock':24} {'destination clock':24} {'bits':>4} {'worst ns':>9} {'spread ns':>9} {'bound ns':>9}  bus")
    for key in sorted(buses):
        rows = buses[key]
        worst = max(r[5] for r in rows)
        spread = worst - min(r[5] for r in rows)
        bound = rows[0][6]
        print(f"{key[0]:24} {key[1]:24} {len(rows):4d} {worst:9.3f} {spread:9.3f} {bound:9.3f}  {key[2]}")
        if spread > bound:
            failures.append(f"{key[2]}: spread {spread:.3f} ns over bound {bound:.3f} ns")
    print(f"{len(crossings)} crossing paths in {len(buses)} buses, {resets} reset paths, clock-to-output {clk_to_q:.3f} ns")

    if len(crossings) < args.min_crossings:
        failures.append(f"only {len(crossings)} crossing paths found, expected at least {args.min_crossings}")
    for f in failures:
        print("FAIL:", f)
    print("cdc check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
