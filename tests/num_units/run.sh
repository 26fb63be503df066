#!/usr/bin/env bash
# NUM_UNITS builds against the reference model
#
# Usage: tests/num_units/run.sh [RTL folder]   (default rtl; the bench comes from
# the model and tb folders beside it)
set -u

cd "$(dirname "$0")/../.."
source_rtl=${1:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tests=(looks spacing)
failed=0

fail() {
  echo "FAIL: $*"
  failed=1
}

# The kit's cell file does not build under Verilator, so the clock gate gets a behavioural model here
mkdir -p build/num_units
cat > build/num_units/sg13g2_slgcp_1.sv <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

for units in 4 6; do
  work=build/num_units/$units
  echo "== NUM_UNITS $units: copying $source_rtl to $work/rtl"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$source_rtl" "$work/rtl"

  # change the default of NUM_UNITS in the copy of pmr.sv and nothing else
  sed -i -E "s/^(\s*parameter int NUM_UNITS = )[0-9]+/\1$units/" "$work/rtl/pmr.sv"
  changed=$(diff "$source_rtl/pmr.sv" "$work/rtl/pmr.sv" | grep -c '^>')
  if [ "$changed" -ne 1 ] || ! grep -qE "^\s*parameter int NUM_UNITS = $units\b" "$work/rtl/pmr.sv"; then
    fail "NUM_UNITS $units: the default of NUM_UNITS in $work/rtl/pmr.sv was not set ($changed lines changed)"
    continue
  fi

  # build the bench against the copy, in design.json order
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$work/rtl/#g")
  echo "== NUM_UNITS $units: building the bench"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -DFUNCTIONAL \
       --top-module pmr_tb --Mdir "$work/obj" -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
       build/num_units/sg13g2_slgcp_1.sv "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
       "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
       $files "$source_rtl/../model/pmr_model_pkg.sv" "$source_rtl/../tb/pmr_tb.sv" > "$work/build.log" 2>&1; then
    grep -m 3 '%Error' "$work/build.log"
    fail "NUM_UNITS $units: the bench does not build, see $work/build.log"
    continue
  fi

  # run the short tests and require BENCH PASS as the last line
  for test in "${tests[@]}"; do
    echo "== NUM_UNITS $units: running +test=$test"
    timeout 300 "$work/obj/bench" "+test=$test" +period_ns=7.2727 > "$work/$test.log" 2>&1
    last=$(grep -v -E '^(- |FIGURE |$)' "$work/$test.log" | tail -n 1)
    grep -E '^(pmr_tb: NUM_UNITS|FIGURE)' "$work/$test.log" | sed 's/^/   /'
    if ! grep -q "^pmr_tb: NUM_UNITS $units," "$work/$test.log"; then
      fail "NUM_UNITS $units, +test=$test: the block did not report NUM_UNITS $units in PARAMS"
    elif [ "$last" != "BENCH PASS" ]; then
      grep -m 5 -E 'ERROR|BENCH FAIL' "$work/$test.log" | sed 's/^/   /'
      fail "NUM_UNITS $units, +test=$test: last line is '$last', see $work/$test.log"
    else
      echo "   BENCH PASS"
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "num_units: FAIL"
  exit 1
fi
echo "num_units: PASS"
