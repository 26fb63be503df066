#!/usr/bin/env bash
# Whole sign-off of the finished block (make signoff)
#
# Runs signoff's every check on the routed GDS in both modes at every
# corner, then the project's own checks on the same build:
#   - the scan chains traced in the final database, and a shift simulation
#     of the final netlist through every chain
#   - four-state reset simulation of the final netlist in Icarus: no
#     control output unknown after reset
#   - clock insertion, skew, clock-network slew and utilization per corner
#     and mode, on signoff's extracted parasitics
#   - clock network power against its budget
#   - no TopMetal2 or TopVia2 in the GDS
#   - the hand-off views (make handoff-views) written from the same build
#     and signoff's parasitics, and held to one another: ports, pins,
#     directions, widths, size and clocked arcs
# Each step runs even if one before it failed; the script fails if any did.
# A verdict line that signoff did not print counts as a failure.
set -u
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
# PMR_WORK judges another flow work folder, PMR_SIGNOFF_OUT puts signoff's
# folder elsewhere. PMR_SIGNOFF_CONFIG names another configuration,
# PMR_RESULTS another results folder and PMR_LOG_PREFIX the prefix of every
# report, so that two blocks can be judged side by side.
work=${PMR_WORK:-build/flow}
config=${PMR_SIGNOFF_CONFIG:-signoff/pmr.toml}
results=${PMR_RESULTS:-$work/results/ihp-sg13g2/pmr/base}
out=${PMR_SIGNOFF_OUT:-build/signoff/pmr}
handoff=${PMR_HANDOFF:-build/handoff}
prefix=${PMR_LOG_PREFIX:-build/}
# PMR_SIGNOFF_DEFINES adds -D settings, such as another ECO folder
defines=()
for define in ${PMR_SIGNOFF_DEFINES:-}; do
  defines+=(-D "$define")
done
mkdir -p "$(dirname "$out")"
mkdir -p build
passed=0
failed=0
summary=()

step() {
  local name=$1
  shift
  echo "signoff.sh: === $name ==="
  local start=$SECONDS
  if "$@"; then
    summary+=("PASS  $name ($((SECONDS - start)) s)")
    passed=$((passed + 1))
  else
    summary+=("FAIL  $name ($((SECONDS - start)) s)")
    failed=$((failed + 1))
  fi
}

# Only SIGNOFF PASS is signed off; OPEN is reported as not passed. The
# whole run records its figures in runs/signoff.csv, to be committed with
# the run's record.
signoff_whole() {
  signoff run "$config" -D work="$work" "${defines[@]}" -j "$cores" --out "$out" --record > "${prefix}signoff-pmr.txt" 2>&1
  local status=$?
  cat "${prefix}signoff-pmr.txt"
  local verdict
  verdict=$(tail -n 1 "${prefix}signoff-pmr.txt")
  echo "signoff.sh: verdict '$verdict', exit $status"
  # The verdict line goes on after the verdict ('SIGNOFF PASS pmr: 29
  # passed; ...'); only a line that starts with 'SIGNOFF PASS ' passes
  [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS "* ]]
}

# Parasitics for the clock report: signoff's own extraction where it left
# one for each corner, else the report estimates and says so
clock_report() {
  local spef=""
  if [ -f "$out/parasitics/slow_1p08V_125C.spef" ] && [ -f "$out/parasitics/typ_1p20V_25C.spef" ] \
     && [ -f "$out/parasitics/fast_1p32V_m40C.spef" ]; then
    spef=$out/parasitics
  fi
  bash scripts/clock_report.sh "$results/6_final.odb" "${prefix}clock_report" $spef
}

# Clock network power on the workload, held to the budget of doc/plan.rst,
# from signoff's typical extraction and gate-level activity
clock_power() {
  PMR_DB=$results/6_final.odb PMR_ACTIVITY=$out/activity/activity.tcl \
    PMR_SPEF=$out/parasitics/typ_1p20V_25C.spef PMR_OUT="${prefix}clock_power" PMR_CLOCK_POWER_MAX=21.0 \
    openroad -no_init -no_splash -exit -threads 1 scripts/clock_power.tcl > "${prefix}clock_power.log" 2>&1
  local status=$?
  grep -v '^\[' "${prefix}clock_power.log" | tail -n 40
  [ "$status" -eq 0 ] && tail -n 1 "${prefix}clock_power.log" | grep -q '^clock_power: PASS'
}

# Chains traced in the final database: every scan flip-flop in one chain,
# balance, lockup latches, ends; the shift simulation takes its lengths
scan_chains() {
  PMR_DB=$results/6_final.odb PMR_OUT="${prefix}scan_chains.txt" PMR_CHAINS=8 \
    PMR_SYNC_FIRST_STAGES='u_cfg_reset.stage??0??* u_core_reset.stage??0??*' \
    openroad -no_init -no_splash -exit scripts/scan_chains.tcl > "${prefix}scan_chains.log" 2>&1
  local status=$?
  grep '^scan_chains:' "${prefix}scan_chains.log"
  [ "$status" -eq 0 ] && tail -n 1 "${prefix}scan_chains.log" | grep -q '^scan_chains: PASS'
}

step "signoff run (both modes, every corner)" signoff_whole
step "scan chain structure of the final database" scan_chains
step "scan shift of the final netlist" env SCAN_SHIFT_WORK="${prefix}scan_shift" \
  bash tests/scan_shift/run.sh "$results/6_final.v" "${prefix}scan_chains.txt"
step "four-state reset of the final netlist" env RESET_X_WORK="${prefix}reset_x_netlist" RESET_X_ID="${PMR_ID:-}" \
  bash tests/reset_x/run.sh --netlist "$results/6_final.v"
step "clock insertion, skew, slew and utilization" clock_report
step "clock network power" clock_power
step "no TopMetal2 in the GDS" "${PYTHON_EXE:-python3}" scripts/check_topmetal2.py --self-test "$results/6_final.gds"
step "hand-off views" make --no-print-directory handoff-views \
  PMR_WORK="$work" HANDOFF_RESULTS="$results" PMR_SIGNOFF_OUT="$out" PMR_HANDOFF="$handoff" NUM_CORES="$cores"
step "hand-off views against one another" "${PYTHON_EXE:-python3}" scripts/check_views.py --self-test "$handoff"

echo "signoff.sh: summary of $config"
for line in "${summary[@]}"; do echo "  $line"; done
echo "signoff.sh: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
