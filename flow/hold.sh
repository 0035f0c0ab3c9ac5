#!/usr/bin/env bash
# usage: flow/hold.sh ROUTED_JSON REPORT [LPF]
set -euo pipefail
routed=$1; report=$2; lpf=${3:-}
rm -f "$report"

# nextpnr reads the routed netlist with its routing and runs the check in
# place of its own flow. Its exit status does not reflect the script's, so
# the report's last line decides.
HOLD_REPORT=$report HOLD_LPF=$lpf \
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$routed" --no-pack --no-place \
  --run "$(dirname "$0")/hold_check.py" > "$report.log" 2>&1 || true
if [ ! -f "$report" ]; then
  echo "hold: no report, see $report.log" >&2
  exit 1
fi
cat "$report"
[ "$(tail -n 1 "$report")" = "hold check: PASS" ]
