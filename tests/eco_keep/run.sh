#!/usr/bin/env bash
# scripts/eco_keep.py on written slack-run outputs (tests/cases/eco_keep):
# it must keep the best hold-clean state, restore it, take the figures of a
# run that fails only on measured misses or a stale pending row, and fail on
# an output without a verdict, a figures line or a hold figure, or with any
# other failure.
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/eco_keep
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
expect() {
  local want=$1; shift
  "$@" > "$work/out.txt" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -ne 0 ]; } || { [ "$want" = fail ] && [ $got -eq 0 ]; }; then
    echo "eco_keep test: FAIL: expected $want: $*"; cat "$work/out.txt"; failed=1
  else
    echo "eco_keep test: ok ($want): ${*:2:3}"
  fi
}
mkdir -p "$work/results"
for state in 1 2 3; do
  echo "state $state" > "$work/results/6_1_fill.odb"
  echo "sdc $state" > "$work/results/6_1_fill.sdc"
  file=$(echo routed round1 round2 | cut -d' ' -f$state)
  expect pass python3 scripts/eco_keep.py save "$work/states/$state" "$work/results" "$cases/$file.txt"
done
expect pass python3 scripts/eco_keep.py choose "$work/states" "$work/results"
if grep -q '^restored state 2' "$work/out.txt" && [ "$(cat "$work/results/6_1_fill.odb")" = "state 2" ]; then
  echo "eco_keep test: ok: state 2 (setup -0.5, hold clean) restored over state 3 (-3.07)"
else
  echo "eco_keep test: FAIL: state 2 not restored"; cat "$work/out.txt"; failed=1
fi
# A slack run that fails only on its stale pending row still measures
expect pass python3 scripts/eco_keep.py save "$work/closed" "$work/results" "$cases/closed.txt"
# So does one that fails on measured misses with no pending row
expect pass python3 scripts/eco_keep.py save "$work/failing" "$work/results" "$cases/routed_failing.txt"
if grep -q 'setup -0.862 ns, hold -0.003 ns' "$work/out.txt"; then
  echo "eco_keep test: ok: figures of a failing slack run read"
else
  echo "eco_keep test: FAIL: figures of a failing slack run not read"; cat "$work/out.txt"; failed=1
fi
for bad in no_figures no_hold no_verdict missing failed slack_unparsed other_check; do
  expect fail python3 scripts/eco_keep.py save "$work/bad" "$work/results" "$cases/$bad.txt"
done
rm -f "$work/results/6_1_fill.sdc"
expect fail python3 scripts/eco_keep.py save "$work/states/4" "$work/results" "$cases/round1.txt"
expect fail python3 scripts/eco_keep.py choose "$work/none" "$work/results"
# The limits stage: kept where it closes the electrical misses, the state
# before it restored where it adds misses, an unparsed line fails
mkdir -p "$work/limits-state" "$work/limits-results"
echo before > "$work/limits-state/6_1_fill.odb"; echo before > "$work/limits-state/6_1_fill.sdc"
echo after > "$work/limits-results/6_1_fill.odb"; echo after > "$work/limits-results/6_1_fill.sdc"
expect pass python3 scripts/eco_keep.py limits "$cases/limits_before.txt" "$cases/limits_closed.txt" "$work/limits-state" "$work/limits-results"
if grep -q '^kept the limits stage' "$work/out.txt" && [ "$(cat "$work/limits-results/6_1_fill.odb")" = after ]; then
  echo "eco_keep test: ok: limits stage kept (8 misses to 0, slack passing)"
else
  echo "eco_keep test: FAIL: limits stage not kept"; cat "$work/out.txt"; failed=1
fi
expect pass python3 scripts/eco_keep.py limits "$cases/limits_before.txt" "$cases/limits_worse.txt" "$work/limits-state" "$work/limits-results"
if grep -q '^restored the state before' "$work/out.txt" && [ "$(cat "$work/limits-results/6_1_fill.odb")" = before ]; then
  echo "eco_keep test: ok: state before the limits stage restored (8 misses to 18)"
else
  echo "eco_keep test: FAIL: state before the limits stage not restored"; cat "$work/out.txt"; failed=1
fi
expect fail python3 scripts/eco_keep.py limits "$cases/limits_before.txt" "$cases/limits_unparsed.txt" "$work/limits-state" "$work/limits-results"
# With no pending row the misses fail the run before the stage
echo after > "$work/limits-results/6_1_fill.odb"
expect pass python3 scripts/eco_keep.py limits "$cases/limits_failing.txt" "$cases/limits_passing.txt" "$work/limits-state" "$work/limits-results"
if grep -q '^kept the limits stage' "$work/out.txt" && [ "$(cat "$work/limits-results/6_1_fill.odb")" = after ]; then
  echo "eco_keep test: ok: limits stage kept after a failing measurement (8 misses to 0)"
else
  echo "eco_keep test: FAIL: limits stage not kept after a failing measurement"; cat "$work/out.txt"; failed=1
fi
expect fail python3 scripts/eco_keep.py limits "$cases/limits_before.txt" "$cases/round2.txt" "$work/limits-state" "$work/limits-results"
# SRAM pins over 95% of their limit (scripts/sram_pins_check.tcl logs):
# with no electrical miss before or after, the stage is kept where it
# takes the SRAM pins over 95% from 1 to 0, and undone where it adds one
echo after > "$work/limits-results/6_1_fill.odb"
expect pass python3 scripts/eco_keep.py limits "$cases/limits_passing.txt" "$cases/limits_passing.txt" \
  "$work/limits-state" "$work/limits-results" "$cases/sram_over.txt" "$cases/sram_pass.txt"
if grep -q '^kept the limits stage' "$work/out.txt" && [ "$(cat "$work/limits-results/6_1_fill.odb")" = after ]; then
  echo "eco_keep test: ok: limits stage kept (SRAM pins over 95% from 1 to 0, no electrical miss)"
else
  echo "eco_keep test: FAIL: limits stage not kept for the SRAM pins"; cat "$work/out.txt"; failed=1
fi
expect pass python3 scripts/eco_keep.py limits "$cases/limits_passing.txt" "$cases/limits_passing.txt" \
  "$work/limits-state" "$work/limits-results" "$cases/sram_pass.txt" "$cases/sram_over.txt"
if grep -q '^restored the state before' "$work/out.txt" && [ "$(cat "$work/limits-results/6_1_fill.odb")" = before ]; then
  echo "eco_keep test: ok: state before the limits stage restored (SRAM pins over 95% from 0 to 1)"
else
  echo "eco_keep test: FAIL: state before the limits stage not restored for the SRAM pins"; cat "$work/out.txt"; failed=1
fi
for bad in sram_no_count sram_mismatch sram_no_verdict sram_missing; do
  expect fail python3 scripts/eco_keep.py limits "$cases/limits_passing.txt" "$cases/limits_passing.txt" \
    "$work/limits-state" "$work/limits-results" "$cases/sram_over.txt" "$cases/$bad.txt"
done
[ $failed -eq 0 ] && echo "eco_keep test: pass" || { echo "eco_keep test: FAIL"; exit 1; }
