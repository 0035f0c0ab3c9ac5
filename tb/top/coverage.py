#!/usr/bin/env python3
"""Line coverage of the RTL from a Verilator coverage info file."""
import argparse
import sys
from collections import defaultdict


def read_info(path):
    lines = defaultdict(dict)
    source = None
    with open(path) as info:
        for text in info:
            text = text.strip()
            if text.startswith("SF:"):
                source = text[3:]
            elif text.startswith("DA:") and source:
                number, hits = text[3:].split(",")[:2]
                lines[source][int(number)] = max(lines[source].get(int(number), 0), int(hits))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--under", default="rtl/")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--missed", action="store_true", help="list the lines never hit, by file")
    args = parser.parse_args()

    lines = read_info(args.info)
    rows = []
    for source, hits in sorted(lines.items()):
        path = source[source.find(args.under):] if args.under in source else None
        if path is None:
            continue
        rows.append((path, sum(1 for h in hits.values() if h > 0), len(hits)))
    if not rows:
        print(f"FAIL no line of {args.under} in {args.info}")
        return 1

    print("| File | Lines hit | Lines | Coverage |")
    print("|---|---|---|---|")
    for path, hit, total in rows:
        print(f"| {path} | {hit} | {total} | {100.0 * hit / total:.1f}% |")
    hit = sum(r[1] for r in rows)
    total = sum(r[2] for r in rows)
    print(f"| total | {hit} | {total} | {100.0 * hit / total:.1f}% |")

    units = defaultdict(lambda: [0, 0])
    for path, unit_hit, unit_total in rows:
        unit = path[len(args.under):].split("/")[0] if "/" in path[len(args.under):] else "."
        units[unit][0] += unit_hit
        units[unit][1] += unit_total
    print()
    print("| Unit | Lines hit | Lines | Coverage |")
    print("|---|---|---|---|")
    for unit, (unit_hit, unit_total) in sorted(units.items()):
        print(f"| {args.under}{unit} | {unit_hit} | {unit_total} | {100.0 * unit_hit / unit_total:.1f}% |")
    print(f"| total | {hit} | {total} | {100.0 * hit / total:.1f}% |")
    share = 100.0 * hit / total

    if args.missed:
        print()
        for source, hits in sorted(lines.items()):
            if args.under not in source:
                continue
            missed = sorted(n for n, h in hits.items() if h == 0)
            spans = []
            for n in missed:
                if spans and n == spans[-1][1] + 1:
                    spans[-1][1] = n
                else:
                    spans.append([n, n])
            if spans:
                text = ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)
                print(f"{source[source.find(args.under):]}: {text}")
    verdict = "PASS" if share >= args.target else "FAIL"
    print(f"{verdict} line coverage of {args.under} {share:.1f}%, target {args.target:.0f}%")
    return 0 if share >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())
