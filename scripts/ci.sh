#!/bin/bash
# ==========================================================================
# ci.sh  Landing checks: function, flow to placement, scan, pins, spares
# ==========================================================================
# Every step runs, and the script fails if any step fails. The function
# groups of the base and of the reload-guard revision run one after the
# other beside the flow, 4 and 8 threads.
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), log $out/$name.log"
    tail -n 20 "$out/$name.log"
  fi
}

# Tools
for tool in signoff openroad yosys verilator iverilog jq klayout; do
  command -v "$tool" >/dev/null || { echo "FAIL  tool $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# Every configuration read
step configs   bash -c 'for name in abelia_fim abelia_fim_1050 abelia_fim_metal abelia_fim_reload_guard abelia_fim_reload_guard_1050; do
  signoff validate signoff/$name.toml || exit 1; done'

# Reload-guard revision: the patched copy of RTL, model and bench
step revision  make --no-print-directory reload_guard_source

# Function group of the base, then of the revision, in the background
(
  signoff run signoff/abelia_fim.toml --only lock,design,bench,coverage,mutants \
    --out "$out/signoff-function" -j 4
) >"$out/function.log" 2>&1 &
function_job=$!
(
  wait_for=$function_job
  while kill -0 "$wait_for" 2>/dev/null; do sleep 5; done
  signoff run signoff/abelia_fim_reload_guard.toml --only design,bench,coverage,mutants \
    --out "$out/signoff-revision" -j 4
) >"$out/revision_function.log" 2>&1 &
revision_job=$!

# Flow through placement, then its checks
step flow      make --no-print-directory place NUM_CORES=8
step withdrawn make --no-print-directory check_withdrawn NUM_CORES=8
step floorplan make --no-print-directory check_floorplan NUM_CORES=8
step early     signoff run signoff/abelia_fim.toml --early \
  build/flow/results/asap7/abelia_fim/base/3_place.odb --out "$out/signoff-early" -j 8
step xcheck    scripts/xcheck.sh
step xcheck_revision scripts/xcheck.sh build/reload_guard/src/rtl
step scan      make --no-print-directory scan_shift SCAN_ODB=build/flow/results/asap7/abelia_fim/base/3_place.odb
step vt        make --no-print-directory check_vt VT_ODB=build/flow/results/asap7/abelia_fim/base/3_place.odb
step pins      make --no-print-directory check_pins PINS_ODB=build/flow/results/asap7/abelia_fim/base/3_place.odb \
  PINS_LEF="$out/place.lef"
step moved_pin make --no-print-directory check_pins_case
step spares    make --no-print-directory check_spares SPARES_ODB=build/flow/results/asap7/abelia_fim/base/3_place.odb \
  SPARES_REPORT="$out/spares_place.txt"
step open_spare make --no-print-directory check_spares_case

# Function group results
background() {
  local job=$1 name=$2 log=$3
  if wait "$job"; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  ${name%% (*}, log $log"
  fi
  tail -n 12 "$log"
}
background "$function_job" "function (lock, design, bench, coverage, mutants)" "$out/function.log"
background "$revision_job" "revision function (design, bench, coverage, mutants)" "$out/revision_function.log"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
