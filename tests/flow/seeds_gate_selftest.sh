#!/usr/bin/env bash
# flow/seeds_gate.py on made-up seed outcomes: the rule passes the committed
# seed with any one other, and fails a failing committed seed, a committed seed
# alone, a seed with a missing or unreadable status, and fewer than four
# seeds, then the make recipe with a stand-in report.
set -euo pipefail
out=${BUILD:-build}/flow/seeds_gate
rm -rf "$out"

# CASE name, committed seed, then one status per seed 1 to 4 (- for none)
case_dir() {
  local name=$1; shift
  local seed=1
  for status in "$@"; do
    mkdir -p "$out/$name/seed$seed"
    [ "$status" = - ] || echo "$status" > "$out/$name/seed$seed/report.rc"
    seed=$((seed + 1))
  done
}

expect() {
  local want=$1 name=$2 committed=$3 seeds=$4
  local dirs=()
  for s in $seeds; do dirs+=("$out/$name/seed$s"); done
  if python3 flow/seeds_gate.py "$committed" "${dirs[@]}" > "$out/$name.txt"; then got=pass; else got=fail; fi
  cat "$out/$name.txt"
  if [ "$got" != "$want" ]; then
    echo "FAIL: case $name gave $got, expected $want"
    exit 1
  fi
  echo "case $name: $got as expected"
}

case_dir all_pass 0 0 0 0
expect pass all_pass 1 "1 2 3 4"
case_dir last_other 0 1 1 0
expect pass last_other 1 "1 2 3 4"
case_dir committed_fails 1 0 0 0
expect fail committed_fails 1 "1 2 3 4"
expect pass committed_fails 2 "1 2 3 4"
case_dir committed_alone 0 1 1 1
expect fail committed_alone 1 "1 2 3 4"
case_dir missing 0 - 0 0
expect fail missing 1 "1 2 3 4"
case_dir garbled 0 0 0 "crashed"
expect fail garbled 1 "1 2 3 4"
case_dir three 0 0 0 0
expect fail three 1 "1 2 3"
expect fail three 5 "1 2 3 4"

# THE RECIPE
# pnr-seeds-gate with a stand-in report must fail while the committed seed
# fails and pass once it passes.
fake=$out/recipe
for s in 1 2 3 4; do mkdir -p "$fake/seed$s"; done
for s in 2 3 4; do touch "$fake/seed$s/planted_pass"; done
if make --no-print-directory pnr-seeds-gate IMPL="$fake" IMPL_REPORT=tests/flow/seeds_stub_report.sh; then
  echo "FAIL: the recipe passed a failing committed seed"
  exit 1
fi
grep -qx 1 "$fake/seed1/report.rc"
touch "$fake/seed1/planted_pass"
make --no-print-directory pnr-seeds-gate IMPL="$fake" IMPL_REPORT=tests/flow/seeds_stub_report.sh
echo "PASS: seeds gate"
