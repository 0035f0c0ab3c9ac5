#!/usr/bin/env bash
# usage: flow/pnr.sh SYNTHDIR OUTDIR SEED
set -euo pipefail
synth=$1; out=$2; seed=$3
mkdir -p "$out"
lpf=constraints/jc_top.lpf
# The heap placer gives up after 10,000 tries per cell on this netlist unless
# its limit is lifted, and the static placer's legalisation does not finish.
# flow/floorplan.py fixes the site of every multiplier and block RAM before
# packing, and flow/regions.py keeps the link receiver at its pins. router2
# with its alternate weights kept lowering the overuse where the default
# weights stalled near 40,000 wires, and router1 had not finished the image
# after an hour (runs/impl-route.md).
opts="--85k --package CABGA756 --speed 8 --placer heap --placer-heap-cell-placement-timeout 0 --router router2 --router2-alt-weights --threads 4 --seed $seed"

hash=$( (cat flow/pnr.sh flow/floorplan.py flow/regions.py "$lpf" "$synth/jc_top.json"; echo "$opts") | sha256sum | cut -c1-16)
if [ -f "$out/report.json" ] && [ "$(cat "$out/pnr.hash" 2>/dev/null)" = "$hash" ]; then
  echo "pnr: seed $seed up to date ($hash)"
  exit 0
fi
rm -f "$out/pnr.hash" "$out/report.json"

set +e
nextpnr-ecp5 $opts --json "$synth/jc_top.json" --lpf "$lpf" --pre-pack flow/floorplan.py --pre-place flow/regions.py \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/jc_top.config" \
  --log "$out/nextpnr.log" > /dev/null 2>&1
rc=$?
set -e
echo "$rc" > "$out/nextpnr.rc"
[ "$rc" -eq 0 ] && ecppack --compress "$out/jc_top.config" "$out/jc_top.bit"
echo "$hash" > "$out/pnr.hash"
exit "$rc"
