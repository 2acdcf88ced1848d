#!/bin/bash
# ==========================================================================
# xcheck.sh  Four-state simulation of the control outputs after reset
# ==========================================================================
# Usage: scripts/xcheck.sh [RTL_FOLDER]
# Builds the RTL of design.json (or the same file names in RTL_FOLDER) with Icarus, every register
# and memory word starting at X, and fails unless the bench prints its pass line.
set -u

cd "$(dirname "$0")/.."
rtl_folder=${1:-rtl}
out=build/xcheck
kit=${FLOW_HOME:-}/platforms/asap7/verilog

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# Tools and inputs
for tool in iverilog vvp jq; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
memory_model=$kit/fakeram_256x64.v
cell_models="$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for file in $memory_model $cell_models; do
  [ -f "$file" ] || fail "$file not found"
done
rtl_files=$(jq -r '.files[]' design.json | sed "s|^rtl/|$rtl_folder/|")
for file in $rtl_files; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p $out

# Icarus cannot parse the memory model's specify block, so it reads the model through a filter that
# drops those timing placeholders. The filter also makes a write replace the word instead of ORing
# into it, as sign-off does.
memory_filtered() {
  sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
      -e 's/(wd_in)[[:space:]]*|[[:space:]]*(mem\[addr_in\])/wd_in/' $memory_model
}
grep -q "(wd_in) | (mem\[addr_in\])" $memory_model || fail "memory model write line not found"

# The kit models only the R flavour of the clock gate; the L cell has the same function
cat > $out/icg_l.v <<'EOF'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
EOF

# Build: assertions are left to the Verilator bench, specify blocks carry no function here
iverilog -g2012 -gno-assertions -gno-specify -s abelia_fim_xcheck_tb -o $out/xcheck.vvp \
  $rtl_files tb/abelia_fim_xcheck_tb.sv $out/icg_l.v <(memory_filtered) $cell_models \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; fail "iverilog could not build the design"; }

# Run
timeout 600 vvp -n $out/xcheck.vvp > $out/run.log 2>&1
status=$?
grep -E "^XCHECK" $out/run.log
[ $status -eq 0 ] || fail "simulation exit status $status (log in $out/run.log)"
grep -q "^XCHECK FAIL" $out/run.log && fail "see $out/run.log"
grep -q "^XCHECK PASS" $out/run.log || fail "no pass line in $out/run.log"
exit 0
