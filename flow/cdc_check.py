"""Clock-domain crossing check on a routed nextpnr-ecp5 design.

Reads the routed netlist (--write) and the timing report written with
--detailed-timing-report. Every register input whose source register is clocked
by another clock is a crossing. A crossing passes when it is register to
register, its routed delay plus clock-to-output is below the shorter of the
two clock periods, and the spread of delays over one source register bus is
below the same bound. A word of distributed RAM written in one domain and
read in the other is a crossing on the write clock, bounded by two periods of
the read clock, after which the read side can first take it. The held bus of
a request and acknowledge crossing (jc_hs_bus: `<inst>.hold` into
`<inst>.dst_data`) is bounded by its handshake latency, two periods of the
destination clock: the edge that raises the request also loads the held bus,
and the destination takes the bus only after the request has passed its two
synchronizer flops. Every endpoint that nextpnr times from
one clock into another must be among the crossings found, so a crossing that
the walk misses fails the check.

A reset path from a flop of one clock into the reset of a flop of another
clock must end at a synchronizer first stage: a flop whose output goes only,
with no logic, into flops of its own clock that no reset of the source clock
reaches. Its routed delay with clock-to-output must be below one period of
the destination clock. Any other such reset path fails unless it is listed in
RESET_EXCEPTIONS. With --synthesized the reset rule alone runs on the
netlist of synth_ecp5, without delays. Exit status 1 on any failure,
including anything that cannot be classified.
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from ecp5_delays import RAMW_ARCS, ebr_clock  # noqa: E402

COMB_TYPES = {"TRELLIS_COMB", "TRELLIS_RAMW", "DCCA"}
COMB_INPUTS = {"F": ("A", "B", "C", "D", "FCI"), "FCO": ("A", "B", "C", "D", "FCI"),
               "OFX": ("A", "B", "C", "D", "M", "F1", "FXA", "FXB")}
SOURCE_CLOCKS = {"TRELLIS_FF": ("CLK",), "DP16KD": ("CLKA", "CLKB"), "IOLOGIC": ("CLK",), "SIOLOGIC": ("CLK",),
                 "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3")}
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
    cell = re.sub(r"\$DPRAM_COMB\d+$", "", cell)
    return re.sub(r"(_TRELLIS_FF.*|\[\d+\]|(\.\d+)+)$", "", cell)


HS_BUS = "rtl/common/jc_hs_bus.sv"

# Reset paths between clocks that may reach beyond a first stage, each with the
# reason why the logic that they clear is meant to be in that reset. A
# destination pattern names the cells of a reset synchronizer: the mapper
# names its first two stages after the chain, and the last stage is the one
# that a named stage feeds with the same reset. A source pattern names the
# flop that drives the reset.
RESET_EXCEPTIONS = (
    ("destination", r"^clocks\.(est|cor|eth)_sync\.chain_TRELLIS_FF",
     "domain reset, whose software bit is a ctl_clk register"),
    ("destination", r"^link\.core\.link_reset\.chain_TRELLIS_FF",
     "link domain reset, released by the restart controller in ctl_clk"),
    ("destination", r"^ctl\.eth_copy_sync\.chain_TRELLIS_FF",
     "every eth_clk flop is also in each ctl_rst_n reset"),
    ("source", r"^link\.core\.restart\.iddr_rst",
     "gearing reset, asserted only with the link domain reset and released only while the edge clock is stopped"),
)


def reset_verdicts(cells, drivers, sinks, far_resets, clock_of):
    """Each flop that a reset of another clock reaches, with the reason of its
    listed exception or None, and whether it is a synchronizer first stage."""
    def first_stage(cname, src_clocks):
        bits = cells[cname]["connections"].get("Q", [])
        q = bits[0] if bits and isinstance(bits[0], int) else None
        if cells[cname]["type"] != "TRELLIS_FF" or q is None or not sinks.get(q):
            return False
        for sink, port in sinks[q]:
            if cells[sink]["type"] != "TRELLIS_FF" or port not in ("DI", "M"):
                return False
            if clock_of(sink) != clock_of(cname):
                return False
            if any(c in src_clocks for _, c, _ in far_resets.get(sink, [])):
                return False
        return True

    def listed(cname, paths):
        cell = cells[cname]
        stages = [cname]
        for port in ("DI", "M"):
            bits = cell["connections"].get(port)
            if bits and isinstance(bits[0], int) and bits[0] in drivers:
                feed = drivers[bits[0]][0]
                if cells[feed]["type"] == "TRELLIS_FF" and \
                        cells[feed]["connections"].get("LSR") == cell["connections"].get("LSR"):
                    stages.append(feed)
        for kind, pattern, reason in RESET_EXCEPTIONS:
            if kind == "destination" and any(re.match(pattern, c) for c in stages):
                return reason
            if kind == "source" and all(re.match(pattern, src) for src, _, _ in paths):
                return reason
        return None

    for cname, paths in sorted(far_resets.items()):
        src_clocks = {c for _, c, _ in paths}
        reason = listed(cname, paths)
        yield cname, paths, reason, not reason and first_stage(cname, src_clocks)


def hs_bus_lines():
    """Source lines of jc_hs_bus's held bus and destination processes.

    Synthesis tags each flop with the line of the process that made it, so
    a held-bus flop feeding a destination-process flop directly is the held
    bus crossing. Names cannot tell: a destination flop takes the name of
    the net it drives, which may be a port of the top level.
    """
    text = (Path(__file__).parent.parent / HS_BUS).read_text().splitlines()
    hold = dst = None
    for i, line in enumerate(text):
        if re.match(r"^\s*always_ff @\(posedge src_clk\)\s*$", line) and \
                re.match(r"^\s*if \(hold_open\) hold <= src_data;", text[i + 1]):
            hold = i + 1
        if re.match(r"^\s*always_ff @\(posedge dst_clk", line) and \
                any(re.match(r"^\s*dst_data\s*<= hold;", t) for t in text[i:i + 12]):
            dst = i + 1
    if hold is None or dst is None:
        raise SystemExit(f"FAIL: {HS_BUS}: held bus or destination process not found")
    return f"{HS_BUS}:{hold}.", f"{HS_BUS}:{dst}."


# SYNTHESIZED NETLIST
# Cell types of synth_ecp5's output that a reset walk may meet. Reset inputs
# by cell type with their clock, clocked sources with the clock of each
# output, logic walked through, and cells whose outputs belong to no clock.
SYNTH_RESETS = {"TRELLIS_FF": ("LSR", "CLK"), "IDDRX2F": ("RST", "SCLK"),
                "ODDRX1F": ("RST", "SCLK"), "ODDRX2F": ("RST", "SCLK")}
SYNTH_LOGIC = {"LUT4": ("A", "B", "C", "D"), "$_TBUF_": ("A", "E"),
               "PFUMX": ("ALUT", "BLUT", "C0"), "L6MUX21": ("D0", "D1", "SD"),
               "CCU2C": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
               "DCCA": ("CLKI",)}
SYNTH_UNCLOCKED = {"EHXPLLL"}


def synthesized(args):
    """The reset rule alone, on synth_ecp5's netlist: which flops a reset of
    another clock reaches, walked back through logic, with no delays."""
    with open(args.synthesized) as f:
        modules = json.load(f)["modules"]
    if args.top not in modules:
        print(f"FAIL: no module {args.top} in {args.synthesized}")
        return 1
    top = modules[args.top]
    names, drivers, sinks = build(top)
    cells = top["cells"]

    aliases = collections.defaultdict(list)
    for name, net in top["netnames"].items():
        for i, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                aliases[bit].append(name if len(net["bits"]) == 1 else f"{name}[{i}]")

    clock_names = {}

    def clock_name(bit):
        # A clock net has many names through the hierarchy, the shortest
        # one ending in _clk reads best.
        if bit not in clock_names:
            options = sorted(aliases.get(bit, [str(bit)]), key=lambda n: (not n.endswith("_clk"), n.count("."), len(n)))
            clock_names[bit] = options[0]
        return clock_names[bit]

    def clock_at(cname, port):
        bits = cells[cname]["connections"].get(port)
        if not bits or not isinstance(bits[0], int):
            return None
        return clock_name(bits[0])

    def clock_of(cname):
        kind = cells[cname]["type"]
        return clock_at(cname, SYNTH_RESETS[kind][1]) if kind in SYNTH_RESETS else None

    failures = []
    memo = {}
    busy = set()

    def sources(bit):
        # (source cell, its clock) of every clocked output behind a net
        if bit in memo:
            return memo[bit]
        if bit not in drivers:
            return set()
        if bit in busy:
            failures.append(f"combinational loop through net {names.get(bit)}")
            return set()
        busy.add(bit)
        cname, port = drivers[bit]
        cell = cells[cname]
        kind = cell["type"]
        found = set()
        if kind == "TRELLIS_FF":
            found.add((cname, clock_at(cname, "CLK")))
        elif kind == "IDDRX2F":
            found.add((cname, clock_at(cname, "SCLK")))
        elif kind == "DP16KD":
            found.add((cname, clock_at(cname, ebr_clock(cell["parameters"], port)[0])))
        elif kind == "TRELLIS_DPR16X4":
            # The stored word changes at the write clock, the read address is
            # walked on.
            found.add((cname, clock_at(cname, "WCK")))
            for ibit in [b for p, bits in cell["connections"].items() if p.startswith("RAD") for b in bits]:
                if isinstance(ibit, int):
                    found |= sources(ibit)
        elif kind in SYNTH_LOGIC:
            for iport in SYNTH_LOGIC[kind]:
                for ibit in cell["connections"].get(iport, []):
                    if isinstance(ibit, int):
                        found |= sources(ibit)
        elif kind not in SYNTH_UNCLOCKED:
            failures.append(f"{cname}: cell type {kind} on a reset path is not classified")
        busy.discard(bit)
        memo[bit] = found
        return found

    far_resets = collections.defaultdict(list)
    reset_inputs = 0
    for cname, cell in cells.items():
        if cell["type"] not in SYNTH_RESETS:
            continue
        port, _ = SYNTH_RESETS[cell["type"]]
        bits = cell["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            continue
        reset_inputs += 1
        dst_clock = clock_of(cname)
        if dst_clock is None:
            failures.append(f"{cname}: no clock")
            continue
        for src, src_clock in sorted(sources(bits[0])):
            if src_clock is None:
                failures.append(f"{src} -> {cname}: reset source has no clock")
            elif src_clock != dst_clock:
                far_resets[cname].append((src, src_clock, None))

    if reset_inputs == 0:
        failures.append("no flop with a reset in the netlist")
    listed_resets = collections.Counter()
    first_stages = 0
    for cname, paths, reason, first in reset_verdicts(cells, drivers, sinks, far_resets, clock_of):
        if reason:
            listed_resets[reason] += 1
        elif first:
            first_stages += 1
            for src, src_clock, _ in paths:
                print(f"reset {src_clock} -> {clock_of(cname)} from {src} into first stage {cname}")
        else:
            src, src_clock, _ = paths[0]
            failures.append(f"{src} -> {cname}: reset from {src_clock} reaches {clock_of(cname)} "
                            f"logic beyond a synchronizer first stage")
    for reason, count in sorted(listed_resets.items()):
        print(f"listed reset exception, {count} flops: {reason}")
    print(f"{reset_inputs} reset inputs, {sum(len(p) for p in far_resets.values())} reset paths between "
          f"clocks into {len(far_resets)} flops, {first_stages} of them synchronizer first stages")
    if args.min_first_stages is not None and first_stages < args.min_first_stages:
        failures.append(f"only {first_stages} synchronizer first stages found, expected at least "
                        f"{args.min_first_stages}")

    for f in failures:
        print("FAIL:", f)
    print("reset check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    sys.setrecursionlimit(100000)
    ap = argparse.ArgumentParser()
    ap.add_argument("routed", nargs="?")
    ap.add_argument("report", nargs="?")
    ap.add_argument("--top")
    ap.add_argument("--synthesized", help="synth_ecp5 netlist, for the reset rule alone")
    ap.add_argument("--min-first-stages", type=int, default=None)
    ap.add_argument("--clk-to-q", type=float, default=None)
    ap.add_argument("--min-crossings", type=int, default=1)
    args = ap.parse_args()
    if args.synthesized:
        if args.routed or args.report or not args.top:
            ap.error("--synthesized takes --top and no routed netlist or report")
        return synthesized(args)
    if not args.routed or not args.report:
        ap.error("a routed netlist and its report are needed")

    top, report = load(args)
    names, drivers, sinks = build(top)
    cells = top["cells"]

    periods = {}
    for clock, figures in report["fmax"].items():
        periods[clock] = 1000.0 / figures["constraint"]
    if not periods:
        print("FAIL: report has no clocks")
        return 1

    # nextpnr's arrival at every endpoint, by the clock that launches it, and
    # the endpoints that it times between two clocks
    delay = {}
    arrival = {}
    nextpnr_crossings = {}
    for net in report.get("detailed_net_timings", []):
        launch = net["event"].split(" ", 1)[-1]
        for end in net["endpoints"]:
            key = (net["net"], end["cell"], end["port"])
            delay[key] = max(delay.get(key, 0.0), max(end["delay"]))
            arrival[(end["cell"], end["port"], launch)] = max(end["delay"])
            capture = end["event"].split(" ", 1)[-1]
            if launch in periods and capture in periods and launch != capture:
                nextpnr_crossings[(end["cell"], end["port"])] = (launch, capture)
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

    def clock_of(cname, ports=("CLK", "WCK")):
        cell = cells[cname]
        for port in ports:
            bits = cell["connections"].get(port)
            if bits and isinstance(bits[0], int):
                name = names.get(bits[0])
                if name in periods:
                    return name
                return "?" + str(name)
        return None

    # Sources of a net's driver, each with the delay and the cell types
    # between them, walked once per net.
    upstream_memo = {}
    busy = set()

    def upstream(bit):
        if bit in upstream_memo:
            return upstream_memo[bit]
        if bit not in drivers:
            return {}
        if bit in busy:
            loops.add(names.get(bit))
            return {}
        busy.add(bit)
        cname, port = drivers[bit]
        cell = cells[cname]
        found = {}

        def keep(key, acc, via):
            if key not in found or acc > found[key][0]:
                found[key] = (acc, via)

        if cell["type"] in SOURCE_CLOCKS:
            keep((cname, port), 0.0, ())
        elif cell["type"] in COMB_TYPES:
            wck = cell["connections"].get("WCK")
            ram = bool(wck and isinstance(wck[0], int))
            if ram:
                # Distributed RAM read port: the stored word crosses at the
                # write clock edge, so the RAM is a source on its write clock
                # and the read address is followed on.
                storage.append((cname, names.get(wck[0])))
                keep((cname, "WCK"), 0.0, (cell["type"], "RAM"))
            for iport, ibits in cell["connections"].items():
                if cell.get("port_directions", {}).get(iport) != "input":
                    continue
                if ram and (iport.startswith("W") or iport.startswith("DI")):
                    continue
                # Only inputs with an arc to the output walked back from, or
                # the slice's internal wires would lead round in a circle.
                if cell["type"] == "TRELLIS_COMB" and iport not in COMB_INPUTS.get(port, ()):
                    continue
                if cell["type"] == "TRELLIS_RAMW" and (iport, port) not in RAMW_ARCS:
                    continue
                for ib in ibits:
                    if isinstance(ib, int) and ib in drivers:
                        d = delay.get((names.get(ib), cname, iport), 0.0) + logic_delay
                        for key, (acc, via) in upstream(ib).items():
                            keep(key, acc + d, (cell["type"],) + via)
        busy.discard(bit)
        upstream_memo[bit] = found
        return found

    def source_clock(cname, port):
        cell = cells[cname]
        if cell["type"] == "DP16KD":
            return clock_of(cname, (ebr_clock(cell["parameters"], port)[0],))
        return clock_of(cname, SOURCE_CLOCKS.get(cell["type"], ("CLK", "WCK")))

    def sink_ports(cname, cell):
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return [(p, ("CLK",)) for p in cell["connections"] if p in FF_DATA_PORTS | RESET_PORTS]
        if kind == "TRELLIS_COMB" and cell["connections"].get("WCK"):
            return [(p, ("WCK",)) for p in cell["connections"] if re.match(r"^(WD|WAD)\d*$|^WRE$", p)]
        if kind == "DP16KD":
            return [(p, (ebr_clock(cell["parameters"], p)[0],)) for p in cell["connections"]
                    if re.match(r"^(?:AD|DI|CE|OCE|WE|CS|RST)[AB]\d*$", p)]
        if kind in ("IOLOGIC", "SIOLOGIC"):
            # nextpnr times every I/O logic input on CLK, the input delay
            # controls included.
            return [(p, ("CLK",)) for p in cell["connections"]
                    if re.match(r"^(TXDATA|TSDATA)\d$|^(LSR|CE|LOADN|MOVE|DIRECTION)$", p)]
        return []

    hold_src, dst_src = hs_bus_lines()

    def src_of(cname):
        return cells[cname].get("attributes", {}).get("src", "").split("|")[0]

    failures = []
    crossings = []
    storage = []
    loops = set()
    found_ends = set()
    resets = 0
    far_resets = collections.defaultdict(list)
    unknown = set()
    for cname, cell in cells.items():
        for port, clock_ports in sink_ports(cname, cell):
            bits = cell["connections"][port]
            dst_clock = clock_of(cname, clock_ports)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                first = delay.get((names.get(bit), cname, port), 0.0)
                for (src, src_port), (acc, via) in upstream(bit).items():
                    acc += first
                    src_clock = source_clock(src, src_port)
                    if src_clock is None or dst_clock is None or src_clock == dst_clock:
                        continue
                    if src_clock.startswith("?") or dst_clock.startswith("?"):
                        unknown.add((src_clock, dst_clock))
                        continue
                    found_ends.add((cname, port))
                    if port in RESET_PORTS:
                        resets += 1
                        total = max(clk_to_q + acc, arrival.get((cname, port, src_clock), 0.0))
                        far_resets[cname].append((src, src_clock, total))
                        continue
                    # The larger of the walk's sum and nextpnr's own arrival
                    total = max(clk_to_q + acc, arrival.get((cname, port, src_clock), 0.0))
                    kind = "direct" if not via else ("ram" if via[-1] == "RAM" else "logic")
                    # A word read from distributed RAM is taken at least two
                    # read clock edges after its write pointer crossed.
                    if kind == "ram":
                        bound = 2 * periods[dst_clock]
                    elif kind == "direct" and port in ("DI", "M") and \
                            src_of(src).startswith(hold_src) and src_of(cname).startswith(dst_src):
                        kind = "held"
                        bound = 2 * periods[dst_clock]
                    else:
                        bound = min(periods[src_clock], periods[dst_clock])
                    crossings.append((src_clock, dst_clock, bus_name(src), src, cname, total, bound, kind))
                    if kind == "logic":
                        failures.append(f"{src} -> {cname}: passes through logic {via}")
                    if total > bound:
                        failures.append(f"{src} -> {cname}: {total:.3f} ns over bound {bound:.3f} ns")

    # RESETS INTO ANOTHER CLOCK
    listed_resets = collections.Counter()
    first_stages = 0
    for cname, paths, reason, first in reset_verdicts(cells, drivers, sinks, far_resets, clock_of):
        dst_clock = clock_of(cname)
        if reason:
            listed_resets[reason] += 1
            continue
        if not first:
            src, src_clock, _ = paths[0]
            failures.append(f"{src} -> {cname}: reset from {src_clock} reaches {dst_clock} "
                            f"logic beyond a synchronizer first stage")
            continue
        first_stages += 1
        for src, src_clock, total in paths:
            print(f"reset {src_clock} -> {dst_clock} from {src} into first stage {cname}: {total:.3f} ns, "
                  f"bound {periods[dst_clock]:.3f} ns")
            if total > periods[dst_clock]:
                failures.append(f"{src} -> {cname}: reset {total:.3f} ns over bound "
                                f"{periods[dst_clock]:.3f} ns into a first stage")
    for reason, count in sorted(listed_resets.items()):
        print(f"listed reset exception, {count} flops: {reason}")
    print(f"{sum(len(p) for p in far_resets.values())} reset paths between clocks into "
          f"{len(far_resets)} flops, {first_stages} of them synchronizer first stages")

    stored = {}
    for cname, wclock in storage:
        stored.setdefault(wclock, set()).add(cname.split(".")[0] if "." in cname else cname)
    for wclock, units in sorted(stored.items()):
        print(f"distributed RAM written by {wclock} and read through: {', '.join(sorted(units))}")

    for net in sorted(loops):
        failures.append(f"combinational loop through net {net}")
    missed = sorted(set(nextpnr_crossings) - found_ends)
    for cname, port in missed[:20]:
        launch, capture = nextpnr_crossings[(cname, port)]
        failures.append(f"{cname}.{port}: nextpnr times it from {launch} into {capture}, the walk found no crossing")
    if len(missed) > 20:
        failures.append(f"{len(missed) - 20} more endpoints that nextpnr times between clocks are missing")
    print(f"{len(nextpnr_crossings)} endpoints timed by nextpnr between two clocks, "
          f"{len(set(nextpnr_crossings) & found_ends)} of them among the crossings found")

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
        if spread > bound and rows[0][7] != "ram":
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
