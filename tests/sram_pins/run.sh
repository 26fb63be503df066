#!/usr/bin/env bash
# SRAM pin check (scripts/sram_pins_check.tcl) on a placed database, with
# placement estimates for the wires.
#
# Usage: tests/sram_pins/run.sh PLACED.odb
# At the limit share of the flow (95%) the check must give its worst slew
# and load and its count of pins; at a share of 5%, a bad input that every
# driven SRAM pin misses, it must fail; without its database, or without
# the SRAMs' Liberty, it must fail too.
set -u
cd "$(dirname "$0")/../.."
placed=${1:?placed database}
work=build/sram_pins_check
mkdir -p "$work"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
failed=0
check() {
  local name=$1 db=$2 share=$3 lib_list=$4
  PMR_DB=$db PMR_SDC=constraints/pmr_func.sdc PMR_LIBS="$lib_list" PMR_SRAM_PIN_SHARE=$share \
    PMR_OUT="$work/$name.tsv" openroad -no_init -no_splash -exit -threads 1 scripts/sram_pins_check.tcl \
    > "$work/$name.log" 2>&1
}
counted() {
  grep -Eq '^sram_pins: [0-9]+ pins of 8 SRAMs on placement estimates, [0-9]+ over' "$work/$1.log"
}

[ -f "$placed" ] || { echo "sram_pins test: FAIL: $placed is missing"; exit 1; }
check limit "$placed" 0.95 "$libs"
status=$?
grep '^sram_pins:' "$work/limit.log" | grep -v 'over 95%:' | head -n 4
if counted limit && grep -q '^sram_pins: worst slew' "$work/limit.log" && grep -q '^sram_pins: worst load' "$work/limit.log" \
   && { { [ $status -eq 0 ] && [ "$(tail -n 1 "$work/limit.log")" = "sram_pins: PASS" ]; } \
        || { [ $status -ne 0 ] && [ "$(tail -n 1 "$work/limit.log")" = "sram_pins: FAIL" ]; }; }; then
  echo "sram_pins test: ok: figures and count at 95% (exit $status)"
else
  echo "sram_pins test: FAIL: no figures or count at 95%"; tail -n 5 "$work/limit.log"; failed=1
fi

check low "$placed" 0.05 "$libs"
status=$?
if [ $status -ne 0 ] && counted low && [ "$(tail -n 1 "$work/low.log")" = "sram_pins: FAIL" ] \
   && ! grep -q ', 0 over' "$work/low.log"; then
  echo "sram_pins test: ok: fails at 5% of the limit ($(grep -c '^sram_pins: over' "$work/low.log") pins over)"
else
  echo "sram_pins test: FAIL: the check passed at 5% of the limit"; tail -n 3 "$work/low.log"; failed=1
fi

check missing "$work/none.odb" 0.95 "$libs"
status=$?
if [ $status -ne 0 ] && grep -q '^sram_pins: FAIL: .*none.odb is missing' "$work/missing.log"; then
  echo "sram_pins test: ok: fails without its database"
else
  echo "sram_pins test: FAIL: passed without its database"; tail -n 3 "$work/missing.log"; failed=1
fi

check no_sram_lib "$placed" 0.95 "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
status=$?
if [ $status -ne 0 ] && grep -q '^sram_pins: FAIL: no SRAM max_transition' "$work/no_sram_lib.log"; then
  echo "sram_pins test: ok: fails without the SRAMs' Liberty"
else
  echo "sram_pins test: FAIL: passed without the SRAMs' Liberty"; tail -n 3 "$work/no_sram_lib.log"; failed=1
fi
[ $failed -eq 0 ] && echo "sram_pins test: pass" || { echo "sram_pins test: FAIL"; exit 1; }
