#!/usr/bin/env bash
# Checks run on every landing
set -u
cd "$(dirname "$0")/.."

cores=${CI_CORES:-8}
export TMPDIR=/tmp
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p build
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "ci: === $name ==="
  local start=$SECONDS
  if "$@"; then
    echo "ci: $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
  fi
}

# Accept only a verdict line that the run printed itself
signoff_verdict() {
  local config=signoff/pmr.toml
  if [ "$1" = "--config" ]; then
    config=$2
    shift 2
  fi
  local out=$1
  shift
  signoff run "$config" -j "$cores" --out "$out" "$@" > "$out.txt" 2>&1
  local status=$?
  cat "$out.txt"
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.txt" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Patch the locked sources into release 1.4.1's copy
step "release 1.4.1 sources" make --no-print-directory src

# Run the function checks of the sign-off
step "signoff lock, design, bench, coverage, mutants" signoff_verdict build/ci-function --only lock,design,bench,coverage,mutants

# Check that no output is unknown after reset
step "four-state reset" bash tests/reset_x/run.sh build/src/rtl

# Check the ECO's choice of the best measured state
step "ECO state choice" bash tests/eco_keep/run.sh

# Check the ECO's reading of the timer's limit report
step "ECO limit report" bash tests/eco_limits/run.sh

# Check the wire stage's reading of signoff's parasitics report
step "wire stage report" bash tests/eco_wires/run.sh

# Run the bench on the NUM_UNITS 4 and 6 builds
step "NUM_UNITS 4 and 6" bash tests/num_units/run.sh build/src/rtl

# Run the flow through global placement with its own checks
step "flow to global placement" make ci-flow NUM_CORES="$cores"

# Check that the floorplan check fails without a spare cluster
step "floorplan check without a spare cluster" bash tests/spares/run.sh "$(make -s placed-odb)"

# Check that the SRAM pin check gives its figures and fails on a bad input
step "SRAM pin check" bash tests/sram_pins/run.sh "$(make -s placed-odb)"

# Run the early sign-off on the placed database
step "signoff early" signoff_verdict build/ci-early --early "$(make -s placed-odb)"

echo "ci: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
