#!/usr/bin/env bash
# usage: flow/congestion.sh RUNDIR [MINUTES]
# Routes a copy of RUNDIR/placed.json with router2 and its congestion maps for
# at most MINUTES (default 60), a diagnosis and not a routing, then sums the
# last map written by blocks of the die (flow/congestion.py).
set -euo pipefail
run=$1; minutes=${2:-60}
out=$run/congestion
rm -rf "$out"; mkdir -p "$out"
[ -f "$run/placed.json" ] || { echo "congestion: no $run/placed.json" >&2; exit 1; }
python3 flow/route_settings.py "$run/placed.json" "$out/route_in.json" router2
timeout "${minutes}m" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --router router2 --threads 4 --no-tmdriv \
  --json "$out/route_in.json" --lpf constraints/jc_top.lpf --no-pack --no-place \
  --router2-heatmap "$out/heat" --log "$out/router2.log" > /dev/null 2>&1 || true
rm -f "$out/route_in.json"
last=$(ls "$out"/heat_congestion_by_coordinate_*.csv 2>/dev/null | sed 's/.*_\([0-9]*\)\.csv/\1/' | sort -n | tail -1)
[ -n "$last" ] || { echo "congestion: router2 wrote no map, see $out/router2.log" >&2; exit 1; }
grep -E "overused|Iter" "$out/router2.log" | tail -3 || true
python3 flow/congestion.py "$out/heat_congestion_by_coordinate_$last.csv" "$run/placed.json" | tee "$out/congestion.txt"
