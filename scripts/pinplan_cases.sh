#!/usr/bin/env bash
set -u
cases=$1
work=$2
mkdir -p "$work"
failures=0
count=0

while read -r name expected; do
  count=$((count + 1))
  if [ "${name##*.}" = lpf ]; then
    # a constraints file edited by hand must be caught by the comparison
    sed 's/SITE "R7"/SITE "P5"/' constraints/jc_top.lpf > "$work/jc_top.lpf"
    cmp -s constraints/jc_top.lpf "$work/jc_top.lpf" && { echo "FAIL $name: edit did nothing"; exit 1; }
    python3 scripts/pinplan.py constraints/pinplan.csv --lpf "$work/jc_top.lpf" --compare \
      > "$work/$name.out" 2>&1
    rc=$?
    expected=${expected/constraints\/jc_top.lpf/$work/jc_top.lpf}
  else
    python3 scripts/pinplan.py "$cases/$name" > "$work/$name.out" 2>&1
    rc=$?
  fi

  if [ $rc -ne 1 ]; then
    echo "FAIL $name: exit $rc, expected 1"
    failures=$((failures + 1))
  elif ! grep -qF -- "$expected" "$work/$name.out"; then
    echo "FAIL $name: no error '$expected'"
    failures=$((failures + 1))
  else
    echo "ok   $name: $(grep -F -- "$expected" "$work/$name.out" | head -1)"
  fi
done < "$cases/expected.txt"

listed=$(wc -l < "$cases/expected.txt")
present=$(ls "$cases"/*.csv | wc -l)
if [ $((present + 1)) -ne "$listed" ]; then
  echo "FAIL $present case files but $listed expectations"
  failures=$((failures + 1))
fi

echo "$count cases, $failures failures"
[ $failures -eq 0 ] && [ $count -gt 0 ]
