#!/usr/bin/env bash
# Floorplan check without one spare cluster
#
# Usage: tests/spares/run.sh PLACED.odb
# Removes the spare cluster nearest the middle of the west region and
# expects scripts/check_floorplan.tcl to fail on the coverage of the rows;
# then sets one spare cell back to PLACED and expects it to fail on the
# spares' fixed placement.
set -u
cd "$(dirname "$0")/../.."
placed=${1:?placed database}
work=build/spares_check
mkdir -p "$work"
[ -f "$placed" ] || { echo "spares: FAIL: $placed is missing"; exit 1; }

echo "spares: removing a cluster from $placed"
PMR_DB=$placed PMR_OUT=$work/without_cluster.odb PMR_X=460 PMR_Y=700 \
  openroad -no_init -no_splash -exit tests/spares/remove_cluster.tcl > "$work/remove.log" 2>&1
status=$?
grep '^remove_cluster:' "$work/remove.log"
[ "$status" -eq 0 ] && [ -f "$work/without_cluster.odb" ] || { echo "spares: FAIL: the cluster was not removed"; exit 1; }

echo "spares: floorplan check on the database without it"
PMR_DB=$work/without_cluster.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
grep -E 'row positions|Floorplan check' "$work/check.log"
if [ "$status" -ne 0 ] && grep -q '^  FAIL  every one of .* row positions' "$work/check.log"; then
  echo "spares: PASS: the check fails on the missing cluster"
else
  echo "spares: FAIL: the check did not fail on the coverage (exit $status)"
  exit 1
fi

echo "spares: releasing one spare cell in $placed"
PMR_DB=$placed PMR_OUT=$work/released.odb \
  openroad -no_init -no_splash -exit tests/spares/release_spare.tcl > "$work/release.log" 2>&1
status=$?
grep '^release_spare:' "$work/release.log"
[ "$status" -eq 0 ] && [ -f "$work/released.odb" ] || { echo "spares: FAIL: no spare cell was released"; exit 1; }
PMR_DB=$work/released.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/check_released.log" 2>&1
status=$?
grep -E 'spare cells fixed|Floorplan check' "$work/check_released.log"
if [ "$status" -ne 0 ] && grep -q '^  FAIL  spare cells fixed' "$work/check_released.log"; then
  echo "spares: PASS: the check fails on the released spare cell"
else
  echo "spares: FAIL: the check did not fail on the released spare cell (exit $status)"
  exit 1
fi
