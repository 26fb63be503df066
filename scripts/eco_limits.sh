#!/usr/bin/env bash
# Limits stage after the ECO rounds (make eco-limits)
#
# Measures the chosen block with signoff's slack and electrical items;
# where a slew, capacitance or fanout limit still fails, runs flow/eco.tcl
# with PMR_ECO_LIMITS_ONLY=1 (the drivers of the pins at or near their
# limits sized up or buffered, nothing else repaired), writes the final
# report and GDS again, measures again, and keeps the new block only where
# its slack still passes and it has fewer misses (scripts/eco_keep.py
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
rm -rf build/eco-states/limits
measure 1
python3 scripts/eco_keep.py save build/eco-states/limits "$results" build/signoff-limits-1.txt || exit 1
if grep -Eq '^PASS +electrical' build/signoff-limits-1.txt; then
  echo "eco_limits: electrical passes; the block is unchanged" | tee build/eco-limits-choice.txt
  rm -f build/eco-states/limits/6_1_fill.odb
  exit 0
fi
"${orfs[@]}" run RUN_SCRIPT="$PWD/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco_limits \
  PMR_ECO_SPEF="$PWD/build/signoff-limits-1/parasitics" PMR_ECO_LIMITS_ONLY=1 PMR_ECO_GUIDE_REPAIR=0 || exit 1
"${orfs[@]}" do-6_report do-gds || exit 1
measure 2
python3 scripts/eco_keep.py limits build/signoff-limits-1.txt build/signoff-limits-2.txt \
  build/eco-states/limits "$results" > build/eco-limits-choice.txt || exit 1
cat build/eco-limits-choice.txt
if grep -q '^restored' build/eco-limits-choice.txt; then
  "${orfs[@]}" do-6_report do-gds || exit 1
fi
rm -f build/eco-states/limits/6_1_fill.odb
