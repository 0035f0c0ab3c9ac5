#!/usr/bin/env bash
# usage: tests/flow/route_paths_selftest.sh clean|bad
# clean: two units on one clock routed at 500 MHz and timed again from the
# routed netlist as the flow does, where the sink's sum register fails from the
# source unit and its accumulator from its own unit.
# bad: the report must be refused without its endpoints, and a timing
# database with slower LUTs must make the path walk disagree with nextpnr.
set -euo pipefail
mode=$1
out=${BUILD:-build}/flow/route_paths_selftest/$mode
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -p "read_slang tests/cases/route_paths/paths_pair.sv --top paths_pair; \
  synth_ecp5 -noiopad -top paths_pair -json $out/pair.json"
set +e
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --lpf-allow-unconstrained --freq 500 --seed 1 \
  --json "$out/pair.json" --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
  --log "$out/nextpnr.log" > /dev/null 2>&1
set -e
grep -q "Program finished normally" "$out/nextpnr.log"

# The flow's timing stage reads the routed netlist back, and nextpnr then
# times every carry half as the lower one. This report is the one the flow
# sees, the first is the placed netlist's.
set +e
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --lpf-allow-unconstrained --freq 500 \
  --json "$out/routed.json" --no-pack --no-place --report "$out/report_read.json" --detailed-timing-report \
  --log "$out/timing.log" > /dev/null 2>&1
set -e
grep -q "Program finished normally" "$out/timing.log"

if [ "$mode" = clean ]; then
  python3 flow/route_paths.py "$out/report_read.json" "$out/routed.json" --focus 'u_sink\.' | tee "$out/paths.txt"
  grep -Eq "^clock clk: constraint 500.00 MHz, achieved [0-9.]+ MHz, [1-9][0-9]* failing endpoints" "$out/paths.txt"
  grep -Eq " u_source -> u_sink$" "$out/paths.txt"
  grep -Eq " u_sink -> u_sink$" "$out/paths.txt"
  ! grep -Eq " -> u_source$" "$out/paths.txt"
  grep -Eq "within 0.02 ns of nextpnr's on ([0-9]+) of \1 endpoints" "$out/paths.txt"
  grep -Eq "u_sink\.sum_TRELLIS_FF_Q[_0-9]*/DI \(clk\) from u_source\.x" "$out/paths.txt"
  grep -Eq "^ +u_source -> u_sink$" "$out/paths.txt"

  echo "== carry halves as placed, against the report of the placing run"
  python3 flow/route_paths.py "$out/report.json" "$out/routed.json" --carry placed --paths "$out/placed_paths.json" \
    | tee "$out/paths_placed.txt"
  grep -Eq "within 0.02 ns of nextpnr's on ([0-9]+) of \1 endpoints" "$out/paths_placed.txt"
  exit 0
fi

echo "== report without detailed net timings"
python3 -c "import json,sys; r=json.load(open(sys.argv[1])); r.pop('detailed_net_timings'); \
json.dump(r, open(sys.argv[2], 'w'))" "$out/report.json" "$out/no_nets.json"
if python3 flow/route_paths.py "$out/no_nets.json"; then echo "accepted a report without net timings"; exit 1; fi

echo "== failing clock whose endpoints all meet"
python3 -c "import json,sys; r=json.load(open(sys.argv[1])); \
[e.update(delay=[0.1, 0.1]) for n in r['detailed_net_timings'] for e in n['endpoints']]; \
json.dump(r, open(sys.argv[2], 'w'))" "$out/report.json" "$out/no_ends.json"
if python3 flow/route_paths.py "$out/no_ends.json"; then echo "accepted a failing clock without endpoints"; exit 1; fi

echo "== missing routed netlist"
if python3 flow/route_paths.py "$out/report_read.json" "$out/missing.json" --paths "$out/missing_paths.json"; then
  echo "accepted a missing netlist"; exit 1
fi

echo "== focus on registers that do not exist"
if python3 flow/route_paths.py "$out/report_read.json" "$out/routed.json" --paths "$out/nomatch.json" --focus 'u_nowhere'; then
  echo "accepted a focus without registers"; exit 1
fi

echo "== timing database with slower LUTs"
mkdir -p "$out/slow_db"
python3 - /usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json "$out/slow_db/cells.json" <<'PY'
import json, sys
cells = json.load(open(sys.argv[1]))
for entry in cells["SLOGICB"]:
    if entry["type"] == "IOPath" and entry["to_pin"] in ("F0", "F1"):
        entry["rising"] = [v + 200 for v in entry["rising"]]
        entry["falling"] = [v + 200 for v in entry["falling"]]
json.dump(cells, open(sys.argv[2], "w"))
PY
if PATHS_DB=$out/slow_db python3 flow/route_paths.py "$out/report_read.json" "$out/routed.json" --paths "$out/slow.json"; then
  echo "a walk on other delays than nextpnr's was accepted"; exit 1
fi
echo "selftest passed"
