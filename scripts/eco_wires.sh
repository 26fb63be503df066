#!/usr/bin/env bash
# Wire stage after the limits stage (make eco-wires)
#
# Runs signoff's parasitics check on the finished block. Where it names nets
# that its extraction leaves open (scripts/eco_wires.py), flow/wire_repair.tcl
# routes those nets again, the final report and GDS are written again, and
# the check runs again; after two repairs the stage fails if any net is still
# open. A report that scripts/eco_wires.py cannot read stops the stage.
# No cell changes, so timing moves only on the nets routed again, and the
# whole sign-off that follows judges it.
set -u
cd "$(dirname "$0")/.."
cores=${NUM_CORES:-4}
orfs=(make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$PWD/flow/config.mk"
      WORK_HOME="$PWD/build/flow" NUM_CORES="$cores")
rounds=2
for round in $(seq 1 $((rounds + 1))); do
  out=build/signoff-wires-$round
  signoff run signoff/pmr.toml --only parasitics -j "$cores" --out "$out" > "$out.txt" 2>&1
  tail -n 1 "$out.txt"
  python3 scripts/eco_wires.py "$out/report.json" "build/wires-$round.txt"
  status=$?
  case $status in
    0) echo "eco_wires: round $round: no open net; the block stands" | tee build/eco-wires-choice.txt
       exit 0 ;;
    1) ;;
    *) echo "eco_wires: FAIL: $out/report.json was not read"; exit 1 ;;
  esac
  if [ "$round" -gt "$rounds" ]; then
    echo "eco_wires: FAIL: nets still open after $rounds repairs: $(tr '\n' ' ' < "build/wires-$round.txt")" \
      | tee build/eco-wires-choice.txt
    exit 1
  fi
  "${orfs[@]}" run RUN_SCRIPT="$PWD/flow/wire_repair.tcl" RUN_LOG_NAME_STEM="6_0_wires_$round" \
    PMR_WIRE_NETS="$PWD/build/wires-$round.txt" || exit 1
  "${orfs[@]}" do-6_report do-gds || exit 1
done
