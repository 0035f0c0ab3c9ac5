#!/usr/bin/env bash
# flow/reset_reach.py on made-up placements: a first stage three tiles from
# its LUT passes, the same first stage 40 tiles away fails, and so does a
# count of first stages other than the expected one.
set -euo pipefail
out=${BUILD:-build}/flow/reset_reach
rm -rf "$out"; mkdir -p "$out"

python3 tests/cases/reach/make_placed.py 15 "$out/near.json"
python3 tests/cases/reach/make_placed.py 52 "$out/far.json"

python3 flow/reset_reach.py "$out/near.json" --max-tiles 20 --first-stages 2 | tee "$out/near.txt"
grep -q "reset reach: PASS" "$out/near.txt"
grep -q "flush.first_TRELLIS_FF_Q: from a global line" "$out/near.txt"

if python3 flow/reset_reach.py "$out/far.json" --max-tiles 20 --first-stages 2 > "$out/far.txt"; then
  echo "FAIL: a first stage 40 tiles from its LUT passed"; exit 1
fi
cat "$out/far.txt"
grep -q "FAIL: pair.a_root_TRELLIS_FF_Q -> pair.b_first_TRELLIS_FF_Q: 42 tiles, limit 20" "$out/far.txt"

if python3 flow/reset_reach.py "$out/near.json" --max-tiles 20 --first-stages 3 > "$out/count.txt"; then
  echo "FAIL: a wrong count of first stages passed"; exit 1
fi
grep -q "FAIL: 2 first stages of reset paths between clocks, expected 3" "$out/count.txt"
echo "reset reach selftest: PASS"
