#!/usr/bin/env bash
# Four-state reset check of the RTL top
#
# Usage: tests/reset_x/run.sh [RTL folder]   (default rtl, or $RTL_DIR)
#        tests/reset_x/run.sh --netlist FILE  (a gate-level netlist of pmr,
#        with the kit's cell models, whose flip-flop and latch outputs get a
#        0.1 ns delay in a run-time copy so that a zero-delay clock tree
#        cannot race them)
set -u
set -o pipefail

cd "$(dirname "$0")/../.."
netlist=""
if [ "${1:-}" = "--netlist" ]; then
  netlist=${2:-}
  source_rtl=rtl
  work=${RESET_X_WORK:-build/reset_x_netlist}
  limit=600
  plusargs=(+scan_out_free)
else
  plusargs=()
  limit=60
  source_rtl=${1:-${RTL_DIR:-rtl}}
  work=build/reset_x
fi
bench=tests/reset_x/pmr_reset_x_tb.sv

fail() {
  echo "reset_x: FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -d "$source_rtl" ] || fail "RTL folder $source_rtl does not exist"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
for file in "${macros[@]}" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$bench"; do
  [ -f "$file" ] || fail "$file is missing"
done

rm -rf "$work/sim"
mkdir -p "$work/sim"
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist is missing"
  sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
      -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
      "$cells/sg13g2_stdcell.v" > "$work/sim/sg13g2_stdcell_qdelay.v"
  grep -q 'buf #0.1 (Q' "$work/sim/sg13g2_stdcell_qdelay.v" \
    || fail "no flip-flop output found to delay in the cell models"
  rtl=("$netlist")
  gate_cell=("$cells/sg13g2_udp.v" "$work/sim/sg13g2_stdcell_qdelay.v")
  echo "reset_x: netlist $netlist with the kit's cell models, build in $work/sim"
else
  mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))") \
    || fail "cannot read the file list from design.json"
  [ "${#files[@]}" -gt 0 ] || fail "design.json lists no files"
  rtl=()
  for file in "${files[@]}"; do
    file=$source_rtl/${file#rtl/}
    [ -f "$file" ] || fail "$file is missing"
    rtl+=("$file")
  done

  echo "reset_x: RTL from $source_rtl (${#rtl[@]} files), build in $work/sim"
  echo "reset_x: SRAM macros from the kit's behavioural models with -DFUNCTIONAL"

  # Use the kit's clock-gate cell when Icarus compiles the cell library
  if iverilog -g2012 -o "$work/sim/cells.vvp" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
       > "$work/sim/cells.log" 2>&1; then
    gate_cell=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
    echo "reset_x: clock gate sg13g2_slgcp_1 from the kit's sg13g2_stdcell.v and sg13g2_udp.v"
  else
    cat > "$work/sim/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(*)
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
    gate_cell=("$work/sim/sg13g2_slgcp_1.v")
    echo "reset_x: clock gate sg13g2_slgcp_1 from a behavioural model in $work/sim, because the kit's cell library does not compile in Icarus (see $work/sim/cells.log)"
  fi
fi

# Build the bench
echo "reset_x: building with iverilog -g2012"
if ! iverilog -g2012 -DFUNCTIONAL -s pmr_reset_x_tb -o "$work/sim/bench.vvp" \
     "${gate_cell[@]}" "${macros[@]}" "${rtl[@]}" "$bench" > "$work/sim/build.log" 2>&1; then
  grep -v -E 'sorry: (ifnone|constant selects)' "$work/sim/build.log" | head -n 20
  fail "the bench does not build, see $work/sim/build.log"
fi

# Run it and require the PASS line as the last line
echo "reset_x: running"
start=$SECONDS
# RESET_X_ID sets the ID that the read must return (hex)
[ -z "${RESET_X_ID:-}" ] || plusargs+=("+id=$RESET_X_ID")
timeout "$limit" vvp -n "$work/sim/bench.vvp" "${plusargs[@]}" 2>&1 | tee "$work/sim/run.log"
status=$?
echo "reset_x: simulation took $((SECONDS - start)) s, log in $work/sim/run.log"
[ "$status" -ne 124 ] || fail "the simulation timed out after $limit s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
last=$(grep '^reset_x: ' "$work/sim/run.log" | tail -n 1)
case "$last" in
  "reset_x: PASS"*) ;;
  "reset_x: FAIL"*) fail "${last#reset_x: FAIL }" ;;
  *) fail "no PASS or FAIL line in $work/sim/run.log" ;;
esac
if grep -q -E '^(ERROR|FATAL)' "$work/sim/run.log"; then
  fail "the RTL reported errors during the run"
fi
echo "$last"
