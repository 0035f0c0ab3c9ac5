#!/usr/bin/env bash
# usage: tests/flow/hold_selftest.sh clean|bad
# clean: the planted design built without its clock chain passes the hold
# check. bad: with six LUTs in the capture clock it fails on that register,
# and the check fails without its netlist, on a netlist that is not routed and
# without its timing database.
set -euo pipefail
mode=$1
out=${BUILD:-build}/flow/hold_selftest/$mode
mkdir -p "$out"
export TMPDIR=/tmp
stages=6
[ "$mode" = clean ] && stages=0

yosys -q -p "read_verilog -sv tests/cases/hold/hold_skew.sv; chparam -set STAGES $stages hold_skew; \
  synth_ecp5 -top hold_skew -json $out/hold_skew.json"
set +e
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --json "$out/hold_skew.json" \
  --lpf tests/cases/hold/hold_skew.lpf --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --log "$out/nextpnr.log" > /dev/null 2>&1
echo "nextpnr exit $?"
set -e
grep -q "Program finished normally" "$out/nextpnr.log"

echo "== nextpnr's own hold report"
grep -E "Hold/min time violation|hold |Clock to clock|clk-skew" "$out/nextpnr.log" || echo "(no hold line)"

echo "== project hold check"
if [ "$mode" = clean ]; then
  flow/hold.sh "$out/routed.json" "$out/hold.txt"
  exit 0
fi

if flow/hold.sh "$out/routed.json" "$out/hold.txt"; then
  echo "planted hold violation was not caught"; exit 1
fi
# The violation must be the register on the delayed clock that takes launch[1]
# from the root clock, and no other.
grep -q "^FAIL: 1 hold violations" "$out/hold.txt"
capture=$(python3 - "$out/routed.json" <<'PY'
import json, sys
top = next(iter(json.load(open(sys.argv[1]))["modules"].values()))
bits = top["netnames"]["clk_chain[6]"]["bits"]
print(" ".join(n for n, c in top["cells"].items()
               if c["type"] == "TRELLIS_FF" and c["connections"]["CLK"] == bits
               and "launch_late" not in n))
PY
)
echo "register on the delayed clock: $capture"
grep -q "at $capture\.M$" "$out/hold.txt"

echo "== missing netlist"
if flow/hold.sh "$out/missing.json" "$out/missing.txt"; then
  echo "passed without a netlist"; exit 1
fi
echo "== placed netlist without routing"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --json "$out/hold_skew.json" \
  --lpf tests/cases/hold/hold_skew.lpf --no-route --write "$out/placed.json" > /dev/null 2>&1
if flow/hold.sh "$out/placed.json" "$out/placed.txt"; then
  echo "passed on estimated delays"; exit 1
fi
grep -q "nets are not routed" "$out/placed.txt"

echo "== missing timing database"
if HOLD_DB=$out/no_database flow/hold.sh "$out/routed.json" "$out/no_database.txt"; then
  echo "passed without the timing database"; exit 1
fi
echo "selftest passed"
