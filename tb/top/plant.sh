#!/bin/sh
# usage: plant.sh BINARY OUTDIR CASE:CHECK[,CHECK...][@FAULT]...
# Each check must pass in the clean run of its case and fail in the run
# with that check's expectation planted wrong. With @FAULT the planted run
# is the testbench built on the RTL copy with that fault, next to BINARY's
# build under planted/FAULT.
binary=$1
out=$2
shift 2
mkdir -p "$out"
flags="+verilator+rand+reset+2 +verilator+seed+1"
status=0

for entry in "$@"; do
  case_name=${entry%%:*}
  checks=${entry#*:}
  fault=
  planted_binary=$binary
  planted_log="$out/$case_name.planted"
  case $checks in
    *@*)
      fault=${checks#*@}
      checks=${checks%@*}
      planted_binary=$(dirname "$(dirname "$binary")")/planted/$fault/obj/Vtb_top
      planted_log="$out/$case_name.$fault.planted"
      ;;
  esac
  # The CI run of the case is the clean run when it has finished (its result
  # is written after its log) and is newer than the binary. A case still
  # running beside this script is run again here instead.
  if [ -n "${CLEAN_LOGS:-}" ] && [ -f "$CLEAN_LOGS/../results/$case_name" ] &&
     [ "$CLEAN_LOGS/../results/$case_name" -nt "$binary" ]; then
    cp "$CLEAN_LOGS/$case_name.log" "$out/$case_name.clean"
  else
    "$binary" +case="$case_name" $flags > "$out/$case_name.clean" 2>&1 &
  fi
  if [ -n "$fault" ]; then
    "$planted_binary" +case="$case_name" $flags > "$planted_log" 2>&1 &
  else
    TB_PLANT="$checks" "$binary" +case="$case_name" $flags > "$planted_log" 2>&1 &
  fi
  wait
  for check in $(echo "$checks" | tr ',' ' '); do
    clean=$(grep -c "^PASS $check " "$out/$case_name.clean")
    planted=$(grep -c "^FAIL $check " "$planted_log")
    if [ "$clean" = 1 ] && [ "$planted" = 1 ]; then
      echo "caught      $check in $case_name${fault:+ with $fault}"
    else
      echo "not shown   $check in $case_name${fault:+ with $fault} (clean run: $(grep -E "^(PASS|FAIL) $check " "$out/$case_name.clean" | cut -c1-4 || true))"
      status=1
    fi
  done
done
exit $status
