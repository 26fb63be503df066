#!/usr/bin/env bash
# Limits stage after the ECO rounds (make eco-limits)
#
# Measures the chosen block with signoff's slack and electrical items, and
# its SRAM pins with scripts/sram_pins_check.tcl on the same run's database
# and slow extraction (every SRAM pin at most 95% of its slew or load
# limit). Where a slew, capacitance or fanout limit fails, or an SRAM pin
# is over 95%, runs flow/eco.tcl with PMR_ECO_LIMITS_ONLY=1 (the drivers of
# the pins at or near their limits sized up or buffered, nothing else
# repaired), writes the final report and GDS again, measures again, and
# keeps the new block only where its slack still passes and it has fewer
# misses, or as many and fewer SRAM pins over 95% (scripts/eco_keep.py
# limits); else the block before it is restored.
set -u
cd "$(dirname "$0")/.."
cores=${NUM_CORES:-4}
results=build/flow/results/ihp-sg13g2/pmr/base
orfs=(make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$PWD/flow/config.mk"
      WORK_HOME="$PWD/build/flow" NUM_CORES="$cores")
measure() {
  signoff run signoff/pmr.toml --only slack,electrical -j "$cores" --out "build/signoff-limits-$1" \
    > "build/signoff-limits-$1.txt" 2>&1
  cat "build/signoff-limits-$1.txt"
}
# SRAM pins of measurement N on the database, Liberty and slow extraction
# that signoff's own timing run read; the check's log must end in its
# verdict, and a log without its count line is an error
sram_pins() {
  local run=build/signoff-limits-$1
  local sta=$run/timing/func/slow_1p08V_125C/sta.tcl
  local libs
  libs=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$sta" 2>/dev/null | tr -d '"')
  if [ -z "$libs" ]; then
    echo "eco_limits: FAIL: no Liberty list in $sta"
    return 2
  fi
  PMR_DB=$run/layout/final.odb PMR_SPEF=$run/parasitics/slow_1p08V_125C.spef PMR_SDC=constraints/pmr_func.sdc \
    PMR_LIBS="$libs" PMR_OUT="build/sram-pins-$1.tsv" \
    openroad -no_init -no_splash -exit -threads 1 scripts/sram_pins_check.tcl > "build/sram-pins-$1.log" 2>&1
  grep '^sram_pins:' "build/sram-pins-$1.log"
  if ! grep -Eq '^sram_pins: [0-9]+ pins of [0-9]+ SRAMs on .*, [0-9]+ over' "build/sram-pins-$1.log"; then
    echo "eco_limits: FAIL: build/sram-pins-$1.log has no count of SRAM pins"
    return 2
  fi
  tail -n 1 "build/sram-pins-$1.log" | grep -q '^sram_pins: PASS'
}
rm -rf build/eco-states/limits
measure 1
python3 scripts/eco_keep.py save build/eco-states/limits "$results" build/signoff-limits-1.txt || exit 1
sram_pins 1
sram=$?
[ "$sram" -le 1 ] || exit 1
if grep -Eq '^PASS +electrical' build/signoff-limits-1.txt && [ "$sram" -eq 0 ]; then
  echo "eco_limits: electrical passes and every SRAM pin is within 95% of its limit; the block is unchanged" \
    | tee build/eco-limits-choice.txt
  rm -f build/eco-states/limits/6_1_fill.odb
  exit 0
fi
# Fix only pins within 5% of their limit, the SRAM pins' own bar. With the
# flow's 10%, run 85's stage also resized drivers that met their limits, and
# setup went from +0.017 to -0.167 ns, so the stage was thrown away.
"${orfs[@]}" run RUN_SCRIPT="$PWD/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco_limits \
  PMR_ECO_SPEF="$PWD/build/signoff-limits-1/parasitics" PMR_ECO_LIMITS_ONLY=1 PMR_ECO_GUIDE_REPAIR=0 \
  PMR_ECO_LIMIT_MARGIN=0.05 || exit 1
"${orfs[@]}" do-6_report do-gds || exit 1
measure 2
sram_pins 2
[ $? -le 1 ] || exit 1
python3 scripts/eco_keep.py limits build/signoff-limits-1.txt build/signoff-limits-2.txt \
  build/eco-states/limits "$results" build/sram-pins-1.log build/sram-pins-2.log > build/eco-limits-choice.txt || exit 1
cat build/eco-limits-choice.txt
if grep -q '^restored' build/eco-limits-choice.txt; then
  "${orfs[@]}" do-6_report do-gds || exit 1
fi
rm -f build/eco-states/limits/6_1_fill.odb
