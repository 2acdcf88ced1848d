#!/bin/bash
# ==========================================================================
# scan_shift.sh  Gate-level scan shift through every chain
# ==========================================================================
# Usage: scripts/scan_shift.sh [ODB]
# Writes the netlist of ODB (default the routed 6_final.odb), traces its eight
# chains with scripts/scan_chains.py, shifts a pattern through them with
# Icarus and the kit's cell models, and fails on any broken chain, any
# mismatch at a far end, or any step that does not finish cleanly.
set -u

default=build/flow/results/asap7/abelia_fim/base/6_final.odb
odb=$(realpath -ms "${1:-$(dirname "$0")/../$default}")
cd "$(dirname "$0")/.."
out=build/scan_shift/$(basename "$(dirname "$odb")")_$(basename "$odb" .odb)
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
memory_model=build/platform/asap7/verilog/fakeram_256x64.v
start=$SECONDS

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# Tools and inputs
for tool in openroad python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$odb" ] || fail "$odb not found"
[ -f "$memory_model" ] || fail "$memory_model not found (make platform)"
cell_models=""
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  cell_models="$cell_models $kit/asap7sc7p5t_$group.v"
done
for file in $cell_models $kit/empty.v; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$out"
mkdir -p "$out"

# ==========================================================================
# Netlist
# ==========================================================================
cat > $out/write_netlist.tcl <<EOF
read_db $odb
write_verilog $out/netlist.v
EOF
timeout 300 openroad -exit -no_splash -threads 4 $out/write_netlist.tcl > $out/netlist.log 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 $out/netlist.log; fail "openroad exit status $status (log in $out/netlist.log)"; }
grep -q "^\[ERROR" $out/netlist.log && fail "openroad error in $out/netlist.log"
[ -s $out/netlist.v ] || fail "no netlist written"

# ==========================================================================
# Chains
# ==========================================================================
# Status 3 is a chain fault: the shift still runs, to show what the broken
# chain carries, and the check fails at the end.
timeout 120 python3 scripts/scan_chains.py $out/netlist.v $out/chains.txt > $out/trace.log 2>&1
trace_status=$?
cat $out/trace.log
[ $trace_status -eq 0 ] || [ $trace_status -eq 3 ] || fail "scan_chains.py exit status $trace_status (log in $out/trace.log)"
[ -f $out/chains.txt ] && [ $(wc -l < $out/chains.txt) -eq 8 ] || fail "chain file $out/chains.txt does not have 8 lines"

# ==========================================================================
# Cell models
# ==========================================================================
# The kit models only the R flavour. Each L and SL cell is the R model under
# the other name, as scripts/xcheck.sh does for the clock gate, and the
# physical cells come from the kit's empty stubs.
# Every model is zero-delay, so a flop behind a deeper clock buffer chain
# can see its neighbour's new output. The flop outputs get 10 ps instead.
flop_output='buf (QN, int_fwire_IQN);'
grep -qF "$flop_output" $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v || fail "flop output line not found in the SEQ model"
for flavor in R L SL; do
  cat $cell_models $kit/empty.v \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
          -e "s/$flop_output/buf #(0.01) (QN, int_fwire_IQN);/" \
    > $out/cells_$flavor.v
  grep -q "buf #(0.01) (QN" $out/cells_$flavor.v || fail "flop output delay not set in $out/cells_$flavor.v"
done

# Icarus cannot parse the memory model's specify block, as in xcheck.sh. In
# shift the memories take scan data as address and write enable, and the
# model would wipe its whole array and warn at every unknown one, which only
# slows the run, so that corruption is turned off.
corrupt='parameter corrupt_mem_on_X_p = 1;'
grep -qF "$corrupt" $memory_model || fail "memory model corruption parameter not found"
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
    -e "s/$corrupt/parameter corrupt_mem_on_X_p = 0;/" $memory_model > $out/fakeram_256x64.v

# ==========================================================================
# Build
# ==========================================================================
timeout 300 iverilog -g2012 -gno-assertions -gno-specify -s scan_shift_tb -o $out/scan_shift.vvp \
  tb/scan_shift_tb.sv $out/netlist.v $out/fakeram_256x64.v $out/cells_R.v $out/cells_L.v $out/cells_SL.v \
  > $out/build.log 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 $out/build.log; fail "iverilog exit status $status (log in $out/build.log)"; }

# The kit's clock gate and latch timing paths draw this notice, harmless with -gno-specify
unknown=$(grep -v "sorry: ifnone with an edge-sensitive path is not supported" $out/build.log)
[ -z "$unknown" ] || { echo "$unknown" | head -20; fail "unexpected iverilog output (log in $out/build.log)"; }

# ==========================================================================
# Run
# ==========================================================================
timeout 600 vvp -n $out/scan_shift.vvp +chains=$out/chains.txt > $out/run.log 2>&1
status=$?
grep "^SCAN" $out/run.log
[ $status -eq 0 ] || fail "vvp exit status $status (log in $out/run.log)"
unknown=$(grep -v -e "^SCAN " -e "^tb/scan_shift_tb.sv:[0-9]*: \$finish called at" $out/run.log)
[ -z "$unknown" ] || { echo "$unknown" | head -20; fail "unexpected simulation output (log in $out/run.log)"; }

# ==========================================================================
# Verdict
# ==========================================================================
[ $trace_status -eq 0 ] || fail "chain fault in the netlist of $odb"
grep -q "^SCAN FAIL" $out/run.log && fail "shift mismatch in $odb"
[ $(grep -c "^SCAN chain [0-7]: .* PASS$" $out/run.log) -eq 8 ] || fail "fewer than 8 chains passed"
grep -q "^SCAN PASS" $out/run.log || fail "no pass line in $out/run.log"
echo "SCAN PASS: 8 chains of $odb in $((SECONDS - start)) s"
exit 0
