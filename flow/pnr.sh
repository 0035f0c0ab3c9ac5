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
# placer's on the same netlists. router2, with either weights, stalled at
# 16,000 to 21,000 overused wires on this image; router1 routed it to the end
# in 214 minutes (runs/impl-route.md).
opts="--85k --package CABGA756 --speed 8 --placer static --router router1 --threads 4 --seed $seed"

# The placer uses timing weights and the router does not. With the estimator
# clock far from its target nearly every estimator arc is critical, and
# router2 then all but ignored congestion on it. router1 routed a placement
# made with timing weights as quickly as one without, and on seed 1 the
# placement with them met the control, Ethernet and correction clocks, which
# the other missed (runs/impl-route.md). PNR_PLACE_TIMING=0 places without
# them.
route_hours=${PNR_ROUTE_HOURS:-5}
# The static placer's strict legaliser has run for up to 85 minutes without
# finishing on some seeds (runs/place-57b1da0.md, runs/place-868d687.md), so
# placement has its own limit; a seed that reaches it fails with exit 124 and
# no placement.
place_minutes=${PNR_PLACE_MINUTES:-45}
place_opts=
[ "${PNR_PLACE_TIMING:-1}" = 0 ] && place_opts=--no-tmdriv

place_hash=$( (cat flow/pnr.sh flow/global_loads.py flow/floorplan.py flow/regions.py "$lpf" "$synth/jc_top.json"; echo "$opts $place_opts") | sha256sum | cut -c1-16)
hash=$( (echo "$place_hash $route_hours $place_minutes"; cat flow/route_settings.py) | sha256sum | cut -c1-16)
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
  timeout "${place_minutes}m" nextpnr-ecp5 $opts $place_opts --json "$synth/jc_top.json" --lpf "$lpf" --pre-pack flow/global_loads.py --pre-pack flow/floorplan.py --pre-place flow/regions.py \
    --no-route --report "$out/placed_report.json" --write "$out/placed.json" \
    --log "$out/place.log" > /dev/null 2>&1
  rc=$?
  set -e
  echo "$rc" > "$out/nextpnr.rc"
  if [ "$rc" -ne 0 ]; then
    [ "$rc" -eq 124 ] && echo "pnr: seed $seed placement stopped after $place_minutes minutes" >&2
    rm -f "$out/placed.json"
    echo "$hash" > "$out/pnr.hash"
    exit "$rc"
  fi
  echo "$place_hash" > "$out/place.hash"
fi

# ROUTE
python3 flow/route_settings.py "$out/placed.json" "$out/route_in.json" router1

# The routing run reads its netlist packed, so the clock constraints that the
# packer derives through the PLLs are not made again: it writes its own
# report (route_report.json) against the default 12 MHz. The timing stage
# below analyses the routed netlist against every derived constraint.
set +e
timeout "${route_hours}h" nextpnr-ecp5 $opts --no-tmdriv --json "$out/route_in.json" --lpf "$lpf" --no-pack --no-place \
  --report "$out/route_report.json" \
  --write "$out/routed.json" --textcfg "$out/jc_top.config" \
  --log "$out/nextpnr.log" > /dev/null 2>&1
rc=$?
set -e
rm -f "$out/route_in.json"
echo "$rc" > "$out/route.rc"
if [ "$rc" -ne 0 ]; then
  echo "$rc" > "$out/nextpnr.rc"
  echo "$hash" > "$out/pnr.hash"
  exit "$rc"
fi
ecppack --compress "$out/jc_top.config" "$out/jc_top.bit"

# TIMING
# The placement log names every clock net with the frequency the packer
# derived for it; each becomes a FREQUENCY NET line of the timing stage's
# constraint file. A clock of the placement log that the routed netlist does
# not hold, or a placement log without clocks, stops the flow.
echo 1 > "$out/nextpnr.rc"
python3 flow/route_lpf.py "$out/place.log" "$out/routed.json" "$lpf" > "$out/route.lpf"
set +e
nextpnr-ecp5 $opts --no-tmdriv --json "$out/routed.json" --lpf "$out/route.lpf" --no-pack --no-place \
  --report "$out/report.json" --detailed-timing-report \
  --log "$out/timing.log" > /dev/null 2>&1
trc=$?
set -e
# A timing stage that failed on a missed clock still writes its report and
# ends normally; anything else is a failure of the flow.
if [ ! -f "$out/report.json" ] || ! grep -q "Program finished normally" "$out/timing.log"; then
  echo "pnr: timing stage failed (exit $trc), see $out/timing.log" >&2
  rm -f "$out/report.json"
  echo 1 > "$out/nextpnr.rc"
  echo "$hash" > "$out/pnr.hash"
  exit 1
fi
echo "$trc" > "$out/timing.rc"
echo 0 > "$out/nextpnr.rc"
echo "$hash" > "$out/pnr.hash"
exit 0
