#!/usr/bin/env bash
# The limit-report parser of flow/eco_limits.tcl on written reports
# (tests/cases/eco_limits): a report gives its rows, and a line it cannot
# read or a line outside a section stops the ECO.
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/eco_limits
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
run() {
  cat > "$work/t.tcl" <<TCL
source flow/eco_limits.tcl
set f [open $1]
set rows [pmr_limit_lines [read \$f]]
close \$f
foreach row \$rows { puts "row: [join \$row |]" }
TCL
  openroad -no_init -no_splash -exit "$work/t.tcl" > "$work/out.txt" 2>&1
}
run "$cases/report.txt"
if [ "$(grep -c '^row: ' "$work/out.txt")" = 3 ] \
   && grep -qF 'row: slew|u_back.u_azimuth.gen_bank[4].u_bank.u_macro/A_ADDR[2]|0.595200|0.640700' "$work/out.txt" \
   && grep -qF 'row: cap|place18689/X|0.300000|0.320506' "$work/out.txt"; then
  echo "eco_limits test: ok: three rows read"
else
  echo "eco_limits test: FAIL: rows of report.txt"; cat "$work/out.txt"; failed=1
fi
for bad in unparsed:FLW-0200 no_section:FLW-0201; do
  run "$cases/${bad%%:*}.txt"
  if grep -q "ERROR ${bad##*:}" "$work/out.txt" && ! grep -q '^row: ' "$work/out.txt"; then
    echo "eco_limits test: ok: ${bad%%:*}.txt stops with ${bad##*:}"
  else
    echo "eco_limits test: FAIL: ${bad%%:*}.txt did not stop"; cat "$work/out.txt"; failed=1
  fi
done
[ $failed -eq 0 ] && echo "eco_limits test: pass" || { echo "eco_limits test: FAIL"; exit 1; }
