#!/usr/bin/env bash
# Clock insertion, skew, clock-network slew and utilization, at each corner
# and mode, each in an OpenROAD session of its own (scripts/clock_report.tcl)
#
# Usage: scripts/clock_report.sh DB OUT [SPEF folder]
set -u
cd "$(dirname "$0")/.."
db=${1:?database}
out=${2:?output folder}
spef=${3:-}
command -v openroad > /dev/null || { echo "clock_report: FAIL: openroad is not installed"; exit 1; }
[ -f "$db" ] || { echo "clock_report: FAIL: $db is missing"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
status=0
for corner in slow typ fast; do
  for mode in func shift; do
    PMR_DB=$db PMR_OUT=$out PMR_CORNER=$corner PMR_MODE=$mode PMR_SPEF=$spef \
      timeout 1800 openroad -no_init -no_splash -exit -threads 2 scripts/clock_report.tcl \
      > "$out/${corner}_${mode}.log" 2>&1
    run=$?
    if [ ! -f "$out/clock_report_${corner}_${mode}.txt" ]; then
      echo "clock_report: FAIL: no report for $corner/$mode (exit $run, see $out/${corner}_${mode}.log)"
      status=1
      continue
    fi
    cat "$out/clock_report_${corner}_${mode}.txt"
    last=$(tail -n 1 "$out/clock_report_${corner}_${mode}.txt")
    if [ "$run" -ne 0 ] || [ "$last" != "clock_report: PASS" ]; then
      status=1
    fi
  done
done
if [ "$status" -eq 0 ]; then echo "clock_report: PASS (all corners and modes)"; else echo "clock_report: FAIL"; fi
exit $status
