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
    share = 100.0 * hit / total
    print(f"| total | {hit} | {total} | {share:.1f}% |")
    verdict = "PASS" if share >= args.target else "FAIL"
    print(f"{verdict} line coverage of {args.under} {share:.1f}%, target {args.target:.0f}%")
    return 0 if share >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())
