#!/bin/bash
# usage: tests/engine/run_tests.sh BUILD_DIR RTL_DIR
set -uo pipefail

build=$1
rtl=$2
cases="basic corners long_lists overlap stall reset curve_bounds curve_mixed depth random_0 random_1 random_2 random_3"
sources="rtl/common/fg_pkg.sv $(ls $rtl/*.sv) $rtl/sim/mult18x18d_model.sv"
passed=0
failed=0
mkdir -p "$build"

record() {
  if [ "$2" -eq 0 ]; then passed=$((passed + 1)); echo "pass  $1"
  else failed=$((failed + 1)); echo "FAIL  $1"; fi
}

# VECTORS
python3 tests/engine/gen_vectors.py --out "$build/cases" > "$build/vectors.log" 2>&1
record "vector generator" $?

# LINT
verilator --lint-only -Wall tests/engine/lint.vlt $sources --top-module warp_engine \
  > "$build/lint.log" 2>&1
record "verilator lint -Wall" $?

# BUILD
verilator --binary --timing --assert --timescale 1ns/1ps -j 3 tests/engine/lint.vlt \
  --top-module warp_engine_tb -Mdir "$build/verilator" -o warp_engine_tb \
  $sources tests/engine/warp_engine_tb.sv > "$build/verilator-build.log" 2>&1
verilator_built=$?
record "verilator build" $verilator_built

iverilog -g2012 -o "$build/warp_engine_tb.vvp" -s warp_engine_tb \
  $sources tests/engine/warp_engine_tb.sv > "$build/icarus-build.log" 2>&1
icarus_built=$?
record "icarus build" $icarus_built

# CASES
for name in $cases; do
  log="$build/$name.verilator.log"
  rm -f "$log"
  if [ $verilator_built -eq 0 ]; then
    timeout 600 "$build/verilator/warp_engine_tb" +case=$name +cases="$build/cases" > "$log" 2>&1
    status=$?
    grep -q "^PASS $name" "$log" || status=1
  else
    status=1
  fi
  record "verilator $name  $(grep -E '^(PASS|FAIL)' "$log" 2>/dev/null | head -1)" $status

  log="$build/$name.icarus.log"
  rm -f "$log"
  if [ $icarus_built -eq 0 ]; then
    timeout 600 vvp -n "$build/warp_engine_tb.vvp" +case=$name +cases="$build/cases" > "$log" 2>&1
    status=$?
    grep -q "^PASS $name" "$log" || status=1
  else
    status=1
  fi
  record "icarus $name  $(grep -E '^(PASS|FAIL)' "$log" 2>/dev/null | head -1)" $status
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
