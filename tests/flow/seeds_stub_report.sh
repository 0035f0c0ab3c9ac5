#!/usr/bin/env bash
# Stand-in for flow/impl_report.py in the gate's test: a seed passes where
# its folder holds planted_pass.
if [ -f "$2/planted_pass" ]; then
  echo "run $2: planted pass"
  exit 0
fi
echo "FAIL: run $2: planted failure"
exit 1
