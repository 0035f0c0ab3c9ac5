#!/usr/bin/env bash
# usage: scripts/release.sh TARGET...
set -u
unset MAKEFLAGS MFLAGS MAKELEVEL

for tool in yosys nextpnr-ecp5 ecppack verilator iverilog rumur gcc; do
  command -v "$tool" >/dev/null || { echo "release: missing tool $tool"; exit 1; }
done

# Place and route of the seeds takes longest and runs in its own make, so it
# never waits for a job slot behind the other long runs.
jobs=${RELEASE_JOBS:-3}
rest=()
for target in "$@"; do
  [ "$target" = pnr-seeds ] || rest+=("$target")
done

# The routers are single-threaded and take most of the run. The other targets
# run at a lower priority so that each router keeps a whole core.
make -k pnr-seeds &
pnr=$!
nice -n 10 make -k -j"$jobs" "${rest[@]}"
rc=$?
wait "$pnr" || rc=1
exit "$rc"
