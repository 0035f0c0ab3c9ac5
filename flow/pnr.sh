#!/usr/bin/env bash
# usage: flow/pnr.sh SYNTHDIR OUTDIR SEED
set -euo pipefail
synth=$1; out=$2; seed=$3
mkdir -p "$out"
lpf=constraints/jc_top.lpf
# flow/floorplan.py fixes the site of every multiplier and block RAM before
# packing, and flow/regions.py keeps the link receiver, the correction
# transmitter and the UDP streamer at their pins. With the sites fixed the
# static placer legalises the image in 12 to 22 minutes, and its placements
# left fewer overused wires after each routing iteration than the heap
# placer's on the same netlists. router2 with its alternate weights kept
# lowering the overuse where the default weights stalled (runs/impl-route.md).
opts="--85k --package CABGA756 --speed 8 --placer static --router router2 --router2-alt-weights --threads 4 --seed $seed"

# Neither the placer nor the router uses timing weights. With the estimator
# clock far from its target nearly every estimator arc is critical, router2
# then all but ignores congestion on it, and a placement without timing
# weights left about a sixth fewer overused wires after the same number of
# routing iterations (runs/impl-route.md). It costs the control and Ethernet
# clocks their pass after placement, so PNR_PLACE_TIMING=1 places with timing
# weights again. The reports after placement and after routing are the same
# timing analysis.
route_hours=${PNR_ROUTE_HOURS:-5}
place_opts=--no-tmdriv
[ "${PNR_PLACE_TIMING:-0}" = 1 ] && place_opts=

place_hash=$( (cat flow/pnr.sh flow/floorplan.py flow/regions.py "$lpf" "$synth/jc_top.json"; echo "$opts $place_opts") | sha256sum | cut -c1-16)
hash=$( (echo "$place_hash $route_hours") | sha256sum | cut -c1-16)
if [ -f "$out/report.json" ] && [ "$(cat "$out/pnr.hash" 2>/dev/null)" = "$hash" ]; then
  echo "pnr: seed $seed up to date ($hash)"
  exit 0
fi
rm -f "$out/pnr.hash" "$out/report.json" "$out/routed.json"

# PLACE
# A placement of the same inputs is kept, so that a new routing time limit
# does not place again.
if [ -f "$out/placed.json" ] && [ "$(cat "$out/place.hash" 2>/dev/null)" = "$place_hash" ]; then
  echo "pnr: seed $seed placement up to date ($place_hash)"
else
  rm -f "$out/place.hash" "$out/placed.json"
  set +e
  nextpnr-ecp5 $opts $place_opts --json "$synth/jc_top.json" --lpf "$lpf" --pre-pack flow/floorplan.py --pre-place flow/regions.py \
    --no-route --report "$out/placed_report.json" --write "$out/placed.json" \
    --log "$out/place.log" > /dev/null 2>&1
  rc=$?
  set -e
  echo "$rc" > "$out/nextpnr.rc"
  if [ "$rc" -ne 0 ]; then
    rm -f "$out/placed.json"
    echo "$hash" > "$out/pnr.hash"
    exit "$rc"
  fi
  echo "$place_hash" > "$out/place.hash"
fi

# ROUTE
# A placed netlist brings its own settings, which override the command line.
python3 - "$out/placed.json" "$out/route_in.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
modules = [m for m in design["modules"].values() if "settings" in m]
if len(modules) != 1:
    sys.exit("pnr: expected one module with settings in the placed netlist, found %d" % len(modules))
modules[0]["settings"]["router"] = "router2"
modules[0]["settings"]["timing_driven"] = "0" * 32
json.dump(design, open(sys.argv[2], "w"))
EOF

set +e
timeout "${route_hours}h" nextpnr-ecp5 $opts --no-tmdriv --json "$out/route_in.json" --lpf "$lpf" --no-pack --no-place \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/jc_top.config" \
  --log "$out/nextpnr.log" > /dev/null 2>&1
rc=$?
set -e
rm -f "$out/route_in.json"
echo "$rc" > "$out/nextpnr.rc"
[ "$rc" -eq 0 ] && ecppack --compress "$out/jc_top.config" "$out/jc_top.bit"
echo "$hash" > "$out/pnr.hash"
exit "$rc"
