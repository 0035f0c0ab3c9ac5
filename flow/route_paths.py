"""Failing endpoints of each clock of a routed run, grouped by the units that
launch and capture them.

usage: route_paths.py REPORT_JSON [ROUTED_JSON] [--paths PATHS_JSON] [--clock NAME ...] [--depth N]
                      [--focus REGEX]

The slack of every endpoint is nextpnr's: the arrival of the timing report
written with --detailed-timing-report against the clock's constraint, less
the setup time. The launching register and the logic levels come from
flow/path_walk.py, run in nextpnr on the routed netlist, whose arrival must
agree with nextpnr's. --focus also lists the latest paths into the registers
whose names match, failing or not, with the units their nets pass through."""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path


def unit_of(cell, depth):
    # Generate scopes below the top level do not count as a level, and their
    # index is dropped, so that the copies of one block form one unit.
    parts = re.findall(r"(?:[^.\[\]]|\[[^\]]*\])+", cell)[:-1]
    while parts and parts[-1].isdigit():
        parts.pop()
    if not parts:
        return "(top)"
    kept, level = [], 0
    for i, part in enumerate(parts):
        generate = part.startswith("g_") and i > 0
        kept.append(re.sub(r"\[\d+\]$", "[*]", part) if generate else part)
        if not generate:
            level += 1
        if level == depth:
            break
    return ".".join(kept)


def walk(routed, out, focus, carry):
    env = dict(os.environ, PATHS_OUT=str(out), PATHS_FOCUS=focus or "", PATHS_CARRY=carry)
    log = Path(str(out) + ".log")
    with open(log, "w") as f:
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", str(routed),
                        "--no-pack", "--no-place", "--run", str(Path(__file__).parent / "path_walk.py")],
                       stdout=f, stderr=subprocess.STDOUT, env=env)
    if not out.exists():
        sys.exit(f"route_paths: the path walk wrote nothing, see {log}")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("report")
    ap.add_argument("routed", nargs="?")
    ap.add_argument("--paths", help="path walk output, written from ROUTED_JSON when missing")
    ap.add_argument("--clock", action="append", default=[], help="only clocks whose name holds this")
    ap.add_argument("--depth", type=int, default=3)
    ap.add_argument("--focus", help="registers whose latest paths are listed whether they fail or not")
    ap.add_argument("--carry", choices=("read", "placed"), default="read",
                    help="carry halves as nextpnr times a netlist read back (the flow's report) or as placed")
    ap.add_argument("--margin", type=float, default=0.0,
                    help="also list endpoints of clocks that meet, with less slack than this (ns)")
    args = ap.parse_args()

    report = json.load(open(args.report))
    for key in ("fmax", "detailed_net_timings"):
        if not report.get(key):
            sys.exit(f"route_paths: {args.report} has no {key} (written without --detailed-timing-report?)")

    paths, traces = {}, {}
    if args.routed or args.paths:
        paths_file = Path(args.paths) if args.paths else Path(args.report).with_name("paths.json")
        if args.routed and not (args.paths and paths_file.exists()):
            paths_file.unlink(missing_ok=True)
            walk(args.routed, paths_file, args.focus, args.carry)
        walk_data = json.load(open(paths_file))
        paths, traces = walk_data["endpoints"], walk_data.get("traces", {})

    # ENDPOINTS
    # One arrival for each endpoint and pair of clock events, nextpnr's.
    arrivals = collections.defaultdict(dict)
    for net in report["detailed_net_timings"]:
        launch = net["event"]
        for end in net["endpoints"]:
            capture = end["event"]
            arrivals[(launch, capture)][f"{end['cell']}/{end['port']}"] = max(end["delay"]) * 1000

    failing_clocks = [(c, f) for c, f in sorted(report["fmax"].items())
                      if f["achieved"] < f["constraint"] or args.margin > 0]
    if args.clock:
        failing_clocks = [(c, f) for c, f in failing_clocks if any(n in c for n in args.clock)]
    problems = []
    if not failing_clocks:
        print("no failing clock" + (" among " + ", ".join(args.clock) if args.clock else ""))

    for clock, figures in failing_clocks:
        period = 1e6 / figures["constraint"]
        rows = []
        for (launch, capture), ends in arrivals.items():
            if launch.split(" ", 1)[-1] != clock or capture.split(" ", 1)[-1] != clock:
                continue
            bound = period if launch.split(" ")[0] == capture.split(" ")[0] else period / 2
            for end, arrival in ends.items():
                found = paths.get(end)
                setup = found[4] if found else 0
                slack = bound - arrival - setup
                if slack < args.margin * 1000:
                    rows.append((slack, end, arrival, found))
        failing = sum(1 for r in rows if r[0] < 0)
        print(f"clock {clock}: constraint {figures['constraint']:.2f} MHz, achieved {figures['achieved']:.2f} MHz, "
              f"{failing} failing endpoints" + (f", {len(rows) - failing} more within {args.margin:.2f} ns"
                                                if args.margin > 0 else ""))
        if figures["achieved"] < figures["constraint"] and not failing:
            problems.append(f"{clock} fails at {figures['achieved']:.2f} MHz but no endpoint of it fails in the report")
            continue
        if not rows:
            continue
        worst_path = 1e6 / figures["achieved"]
        worst_end = -min(r[0] for r in rows) + period
        if abs(worst_path - worst_end) > 20 and failing:
            problems.append(f"{clock}: worst endpoint {worst_end / 1000:.3f} ns against nextpnr's "
                            f"{worst_path / 1000:.3f} ns")

        groups = collections.defaultdict(list)
        missing = 0
        deviation = []
        for slack, end, arrival, found in rows:
            cell = end.rsplit("/", 1)[0]
            if found:
                source, levels, carries = found[1], found[2], found[3]
                deviation.append(abs(found[0] - arrival))
            else:
                source, levels, carries = None, None, None
                missing += 1 if paths else 0
            key = (unit_of(source, args.depth) if source else "?", unit_of(cell, args.depth))
            groups[key].append((slack, levels, carries))
        print(f"  {'worst ns':>9} {'count':>6} {'levels':>6} {'carry':>6}  from -> to")
        for (source, destination), members in sorted(groups.items(), key=lambda g: min(m[0] for m in g[1])):
            worst = min(m[0] for m in members)
            levels = [m[1] for m in members if m[1] is not None]
            carries = [m[2] for m in members if m[2] is not None]
            print(f"  {worst / 1000:9.3f} {len(members):6d} {max(levels) if levels else '-':>6} "
                  f"{max(carries) if carries else '-':>6}  {source} -> {destination}")
        if paths:
            close = sum(1 for d in deviation if d <= 20)
            print(f"  path walk arrival within 0.02 ns of nextpnr's on {close} of {len(deviation)} endpoints, "
                  f"largest difference {max(deviation) / 1000 if deviation else 0:.3f} ns")
            # The sources and levels are only as good as the walk's model of
            # nextpnr's delays.
            if len(deviation) - close > len(deviation) // 100:
                problems.append(f"{clock}: the path walk misses nextpnr's arrival by more than 0.02 ns on "
                                f"{len(deviation) - close} of {len(deviation)} endpoints")
        if missing:
            problems.append(f"{clock}: {missing} failing endpoints missing from the path walk")

    # FOCUS
    if args.focus:
        print(f"latest paths into registers matching {args.focus}")
        focused = []
        for (launch, capture), ends in arrivals.items():
            clock = capture.split(" ", 1)[-1]
            if launch != capture or clock not in report["fmax"]:
                continue
            period = 1e6 / report["fmax"][clock]["constraint"]
            for end, arrival in ends.items():
                if end in traces:
                    found = paths[end]
                    focused.append((period - arrival - found[4], end, arrival, found, clock))
        if not focused:
            problems.append(f"no register matching {args.focus} in the path walk")
        # For each capturing unit the worst path of every distinct way in
        # from another unit, by its launch and the units its named nets pass.
        shown = collections.defaultdict(dict)
        for slack, end, arrival, found, clock in sorted(focused):
            unit = unit_of(end.rsplit("/", 1)[0], args.depth)
            route = [unit_of(found[1], args.depth)]
            for net, driver, t in traces[end]:
                name = unit_of(net, args.depth) if not net.startswith("$") else None
                if name and name != "(top)" and route[-1] != name:
                    route.append(name)
            if route[-1] != unit:
                route.append(unit)
            if len(route) > 1 and tuple(route) not in shown[unit]:
                shown[unit][tuple(route)] = (slack, end, arrival, found, clock)
        print(f"  {'slack ns':>9} {'arrival':>8} {'levels':>6}  endpoint (clock), launch, and the units on the way")
        if focused and not shown:
            print("  no path into them from another unit")
        for unit in sorted(shown):
            for route, (slack, end, arrival, found, clock) in sorted(shown[unit].items(), key=lambda r: r[1][0])[:3]:
                print(f"  {slack / 1000:9.3f} {arrival / 1000:8.3f} {found[2]:6d}  {end} ({clock}) from {found[1]}")
                print(f"  {'':26}{' -> '.join(route)}")

    for p in problems:
        print("FAIL:", p)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
