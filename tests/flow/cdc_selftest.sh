#!/usr/bin/env bash
# The crossing check must pass a clean pair of domains and fail a planted long
# path, a crossing through logic and a reset of one domain that reaches the
# other's running logic. A held bus passes at one and a half destination
# periods (its bound is two) and fails at two and a half. The reset rule alone
# runs on the synthesized netlists too, where it must also fail a FIFO whose
# read side the write side's reset clears whole, and a reset path through a
# cell type that it does not know.
set -euo pipefail
out=${BUILD:-build}/flow/cdc_selftest
mkdir -p "$out"
export TMPDIR=/tmp
src="rtl/common/jc_reset_sync.sv rtl/common/jc_sync_bits.sv rtl/common/jc_afifo.sv rtl/common/jc_hs_bus.sv tests/cases/cdc/cdc_pair.sv"
printf 'FREQUENCY PORT "a_clk" 150 MHZ;\nFREQUENCY PORT "b_clk" 92.16 MHZ;\n' > "$out/pair.lpf"

# variants: clean, crossing through logic, reset into running logic
params=("" "-G BAD_LOGIC=1" "-G BAD_RESET=1")
for bad in 0 1 2; do
  yosys -q -p "read_slang $src --top cdc_pair ${params[$bad]}; synth_ecp5 -noiopad -top cdc_pair -json $out/pair$bad.json"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --lpf-allow-unconstrained \
    --json "$out/pair$bad.json" --lpf "$out/pair.lpf" --seed 1 \
    --report "$out/report$bad.json" --detailed-timing-report --write "$out/routed$bad.json" \
    > "$out/nextpnr$bad.log" 2>&1
done

echo "== clean design"
python3 flow/cdc_check.py "$out/routed0.json" "$out/report0.json" --min-crossings 11 | tee "$out/clean.txt"
# the FIFO's two flush chains are the only first stages that a reset of the
# other clock reaches
grep -q "4 reset paths between clocks into 2 flops, 2 of them synchronizer first stages" "$out/clean.txt"

echo "== planted long path on one crossing"
python3 - "$out/report0.json" "$out/report_long.json" <<'PY'
import json, sys
r = json.load(open(sys.argv[1]))
for net in r["detailed_net_timings"]:
    ends = [e for e in net["endpoints"] if e["event"] and net["event"] and e["event"] != net["event"]]
    if ends:
        ends[0]["delay"] = [d + 8.0 for d in ends[0]["delay"]]
        print("planted on", net["net"], "->", ends[0]["cell"])
        break
else:
    sys.exit("no crossing to plant on")
json.dump(r, open(sys.argv[2], "w"))
PY
if python3 flow/cdc_check.py "$out/routed0.json" "$out/report_long.json"; then
  echo "planted long path was not caught"; exit 1
fi

for frac in 1.5 2.5; do
  echo "== held bus at $frac destination periods"
  python3 - "$out/report0.json" "$out/report_held.json" "$frac" <<'PY'
import json, sys
r = json.load(open(sys.argv[1]))
frac = float(sys.argv[3])
period = 1000.0 / r["fmax"]["b_clk"]["constraint"]
for net in r["detailed_net_timings"]:
    if not net["net"].startswith("bus.hold["):
        continue
    # the destination flops take the name of the port they drive
    ends = [e for e in net["endpoints"] if e["cell"].startswith("held_b")]
    if ends:
        ends[0]["delay"] = [frac * period for _ in ends[0]["delay"]]
        print("planted", frac, "periods on", net["net"], "->", ends[0]["cell"])
        break
else:
    sys.exit("no held bus net to plant on")
json.dump(r, open(sys.argv[2], "w"))
PY
  if python3 flow/cdc_check.py "$out/routed0.json" "$out/report_held.json"; then
    [ "$frac" = 1.5 ] || { echo "held bus over two periods was not caught"; exit 1; }
  else
    [ "$frac" = 2.5 ] || { echo "held bus within two periods failed"; exit 1; }
  fi
done

echo "== an endpoint that nextpnr times between the clocks and the walk does not see"
python3 - "$out/report0.json" "$out/report_unseen.json" <<'PY'
import json, sys
r = json.load(open(sys.argv[1]))
for net in r["detailed_net_timings"]:
    ends = [e for e in net["endpoints"] if e["event"] == net["event"] and net["event"].endswith("b_clk")]
    if ends:
        net["event"] = "posedge a_clk"
        print("launch clock changed on", net["net"], "->", ends[0]["cell"])
        break
else:
    sys.exit("no b_clk endpoint to change")
json.dump(r, open(sys.argv[2], "w"))
PY
if python3 flow/cdc_check.py "$out/routed0.json" "$out/report_unseen.json"; then
  echo "crossing unseen by the walk was not caught"; exit 1
fi

echo "== crossing through logic"
if python3 flow/cdc_check.py "$out/routed1.json" "$out/report1.json"; then
  echo "crossing through logic was not caught"; exit 1
fi

echo "== reset of one domain into the other's running logic"
if python3 flow/cdc_check.py "$out/routed2.json" "$out/report2.json" > "$out/bad_reset.txt"; then
  echo "reset into running logic was not caught"; exit 1
fi
grep "^FAIL" "$out/bad_reset.txt"
grep -q "reset from a_clk reaches b_clk logic beyond a synchronizer first stage" "$out/bad_reset.txt"
if grep "^FAIL" "$out/bad_reset.txt" | grep -qv "beyond a synchronizer first stage"; then
  echo "the reset case failed for another reason"; exit 1
fi

echo "== reset into a first stage later than one destination period"
python3 - "$out/report0.json" "$out/report_reset.json" <<'PY'
import json, sys
r = json.load(open(sys.argv[1]))
period = 1000.0 / r["fmax"]["b_clk"]["constraint"]
for net in r["detailed_net_timings"]:
    ends = [e for e in net["endpoints"] if e["port"] == "LSR" and e["cell"].startswith("fifo.rd_first")]
    if ends and net["event"].endswith("a_clk"):
        ends[0]["delay"] = [1.1 * period for _ in ends[0]["delay"]]
        print("planted", net["net"], "->", ends[0]["cell"])
        break
else:
    sys.exit("no reset from a_clk into the read side's first stage")
json.dump(r, open(sys.argv[2], "w"))
PY
if python3 flow/cdc_check.py "$out/routed0.json" "$out/report_reset.json"; then
  echo "late reset into a first stage was not caught"; exit 1
fi
echo "== reset rule before routing"
python3 flow/cdc_check.py --synthesized "$out/pair0.json" --top cdc_pair --min-first-stages 2 | tee "$out/synth_clean.txt"
grep -q "2 of them synchronizer first stages" "$out/synth_clean.txt"
if python3 flow/cdc_check.py --synthesized "$out/pair2.json" --top cdc_pair > "$out/synth_bad.txt"; then
  echo "reset into running logic was not caught before routing"; exit 1
fi
grep "^FAIL" "$out/synth_bad.txt"
if grep "^FAIL" "$out/synth_bad.txt" | grep -qv "reset from a_clk reaches b_clk logic beyond a synchronizer first stage"; then
  echo "the reset case failed for another reason before routing"; exit 1
fi

echo "== FIFO read side cleared whole by the write side's reset"
python3 - rtl/common/jc_afifo.sv "$out/jc_afifo_old.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
old = "always_ff @(posedge rd_clk or negedge rd_rst_n)\n    if (!rd_rst_n) {rd_ok_n, rd_live, rd_second}"
if old not in text:
    sys.exit("read chain not found in jc_afifo")
open(sys.argv[2], "w").write(text.replace(old, old.replace("rd_rst_n", "rd_clear_n")))
PY
old_src=${src/rtl\/common\/jc_afifo.sv/$out/jc_afifo_old.sv}
yosys -q -p "read_slang $old_src --top cdc_pair; synth_ecp5 -noiopad -top cdc_pair -json $out/pair_old.json"
if python3 flow/cdc_check.py --synthesized "$out/pair_old.json" --top cdc_pair > "$out/synth_old.txt"; then
  echo "FIFO read side in the write side's reset was not caught"; exit 1
fi
grep "^FAIL" "$out/synth_old.txt"
grep -q "^FAIL: .* -> fifo\.rd_.*reset from a_clk reaches b_clk logic beyond a synchronizer first stage" "$out/synth_old.txt"

echo "== unknown cell type on a reset path"
python3 - "$out/pair0.json" "$out/pair_unknown.json" <<'PY'
import json, sys
d = json.load(open(sys.argv[1]))
cells = d["modules"]["cdc_pair"]["cells"]
resets = {c["connections"]["LSR"][0] for c in cells.values() if c["type"] == "TRELLIS_FF" and "LSR" in c["connections"]}
for name, cell in cells.items():
    if cell["type"] == "LUT4" and cell["connections"]["Z"][0] in resets:
        cell["type"] = "LUT4_UNKNOWN"
        print("retyped", name)
        break
else:
    sys.exit("no LUT drives a reset")
json.dump(d, open(sys.argv[2], "w"))
PY
if python3 flow/cdc_check.py --synthesized "$out/pair_unknown.json" --top cdc_pair > "$out/synth_unknown.txt"; then
  echo "unknown cell on a reset path was not caught"; exit 1
fi
grep -q "cell type LUT4_UNKNOWN on a reset path is not classified" "$out/synth_unknown.txt"
echo "selftest passed"
