#!/usr/bin/env bash
# Scan shift simulation of the final netlist through every chain
#
# Usage: tests/scan_shift/run.sh [netlist] [chain list]
#   netlist     default build/flow/results/ihp-sg13g2/pmr/base/6_final.v
#   chain list  default scan_chains.txt beside the netlist, written by
#               flow/scan_stitch.tcl
#
# Runs the netlist in Icarus with the kit's cell and SRAM models, and then
# once more with chain 0 declared one flip-flop longer than it is, which
# must fail: a check that cannot tell a wrong length from a right one is
# no check. Every missing tool or file, build error, time-out or unread
# log fails.
set -u
set -o pipefail

cd "$(dirname "$0")/../.."
results=build/flow/results/ihp-sg13g2/pmr/base
netlist=${1:-$results/6_final.v}
chains=${2:-$(dirname "$netlist")/scan_chains.txt}
work=${SCAN_SHIFT_WORK:-build/scan_shift}
bench=tests/scan_shift/pmr_scan_shift_tb.sv
limit=${SCAN_SHIFT_TIMEOUT:-1200}

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

for tool in iverilog vvp timeout sed awk; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
for file in "$netlist" "$chains" "$bench" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "${macros[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Chain lengths: lines "chain position cell clock"; lockup lines add no cycle
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
  count=$(awk -v c="$chain" '$1 == c && $2 ~ /^[0-9]+$/ { n++ } END { print n + 0 }' "$chains")
  [ "$count" -gt 0 ] || fail "chain $chain has no flip-flops in $chains"
  lengths+=("$count")
done
bad=$(awk '!/^#/ && !($1 ~ /^[0-7]$/ && ($2 ~ /^[0-9]+$/ || $2 == "lockup") && NF == 4)' "$chains" | head -n 1)
[ -z "$bad" ] || fail "unparsed line in $chains: $bad"

rm -rf "$work"
mkdir -p "$work"

# The kit's flip-flop and latch models switch Q with no delay, so behind a
# zero-delay clock tree a flip-flop late on the tree would take its
# neighbour's new value. A run-time copy gives Q a 0.1 ns delay.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_qdelay.v"
delayed=$(grep -c 'buf #0.1 (Q' "$work/sg13g2_stdcell_qdelay.v")
[ "$delayed" -gt 0 ] || fail "no flip-flop output found to delay in the cell models"

echo "scan_shift: netlist $netlist, chains $chains (${lengths[*]} flip-flops)"
if ! iverilog -g2012 -DFUNCTIONAL -s pmr_scan_shift_tb -o "$work/bench.vvp" \
     "$cells/sg13g2_udp.v" "$work/sg13g2_stdcell_qdelay.v" "${macros[@]}" "$netlist" "$bench" \
     > "$work/build.log" 2>&1; then
  grep -v 'sorry:' "$work/build.log" | head -n 20
  fail "the bench does not build, see $work/build.log"
fi

# Run the bench once; prints its last verdict line, or says why there is none
run() {
  local name=$1
  shift
  timeout "$limit" vvp -n "$work/bench.vvp" "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    echo "scan_shift: FAIL: the $name run timed out after $limit s"
  elif [ "$status" -ne 0 ]; then
    echo "scan_shift: FAIL: vvp exited with status $status in the $name run"
  elif grep -q '^ERROR' "$work/$name.log"; then
    echo "scan_shift: FAIL: $(grep -m 1 '^ERROR' "$work/$name.log")"
  else
    grep '^scan_shift: \(PASS\|FAIL\)' "$work/$name.log" | tail -n 1
  fi
}

plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
  plusargs+=("+len$chain=${lengths[$chain]}")
done

start=$SECONDS
last=$(run shift "${plusargs[@]}" +seed=1)
grep '^scan_shift: chain' "$work/shift.log"
echo "scan_shift: shift run took $((SECONDS - start)) s, log in $work/shift.log"
case "$last" in
  "scan_shift: PASS"*) ;;
  "scan_shift: FAIL"*) grep -m 20 '^scan_shift: chain .* cycle' "$work/shift.log"; fail "${last#scan_shift: FAIL: }" ;;
  *) fail "no PASS or FAIL line in $work/shift.log" ;;
esac

# The same run with chain 0 one flip-flop too long must fail
wrong=("${plusargs[@]}")
wrong[0]="+len0=$((lengths[0] + 1))"
wrong_last=$(run wrong_length "${wrong[@]}" +seed=1)
case "$wrong_last" in
  "scan_shift: FAIL: "*wrong*) echo "scan_shift: a wrong length for chain 0 fails, as it must" ;;
  *) fail "a wrong length for chain 0 was not caught: $wrong_last" ;;
esac
echo "$last"
