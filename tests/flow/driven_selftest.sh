#!/usr/bin/env bash
# scripts/check_driven.py must pass a netlist whose outputs are all driven and
# fail one with an output that synthesis left open, naming the bit.
set -euo pipefail
out=${BUILD:-build}/flow/driven
mkdir -p "$out"
export TMPDIR=/tmp
for top in driven_clean driven_case; do
  yosys -q -p "read_verilog -sv tests/cases/driven_open.v; synth_ecp5 -top $top -json $out/$top.json" > "$out/$top.log" 2>&1
done
python3 scripts/check_driven.py "$out/driven_clean.json" driven_clean
if python3 scripts/check_driven.py "$out/driven_case.json" driven_case > "$out/bad.txt"; then
  echo "FAIL: the open output was not found"; cat "$out/bad.txt"; exit 1
fi
cat "$out/bad.txt"
grep -q "open_bit\[0\]" "$out/bad.txt"
echo "PASS: open output found"
