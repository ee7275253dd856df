#!/bin/bash
# usage: tests/sched/run_tests.sh [OUTDIR] [verilator]
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/sched}
only=${2:-}
python=${PYTHON:-python3}
mkdir -p "$out"

rtl="rtl/common/fg_pkg.sv rtl/sched/sched_mult.sv rtl/sched/score_compare.sv rtl/sched/search_scheduler.sv"
primitive="rtl/engine/sim/mult18x18d_model.sv"
models="tests/sched/engine_model.sv tests/sched/tile_dist_model.sv"
sequencer_tests="seq_slot_reuse_abort seq_trigger_overrun seq_waiting_sheets seq_third_waiting_sheet seq_trigger_refusal seq_reused_waiting_sheet seq_reuse_at_start seq_restart_past_deadline seq_size_with_sheet seq_bad_lines_handoff"
passed=0
failed=0

# A test passes only on its own PASS line; a missing tool, a crash or a time-out fails.
verdict() {
  local name=$1 log=$2
  if grep -q "^$name: .*PASS" "$log" && ! grep -q "^$name: .*FAIL" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $log)"
    failed=$((failed + 1))
  fi
}

# LINT
if verilator --lint-only -Wall --top-module search_scheduler tests/sched/lint.vlt $rtl $primitive \
     > "$out/lint.log" 2>&1; then
  echo "lint: PASS" >> "$out/lint.log"
fi
verdict lint "$out/lint.log"

cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v
if TMPDIR=/tmp yosys -q -l "$out/slang.log" -p "read_slang -v $cells_bb $rtl --top search_scheduler" \
     > /dev/null 2>&1; then
  echo "slang: PASS" >> "$out/slang.log"
fi
verdict slang "$out/slang.log"

# CASES
$python tests/sched/compare_vectors.py "$out/compare_vectors.txt" > "$out/cases.log" 2>&1 \
  && $python tests/sched/sched_cases.py "$out/cases" >> "$out/cases.log" 2>&1 \
  && echo "cases: PASS" >> "$out/cases.log"
verdict cases "$out/cases.log"
cases=$(cat "$out/cases/cases.txt" 2>/dev/null)

# VERILATOR
# Binaries of an earlier build are removed first, so a failed build cannot pass.
rm -rf "$out/obj_compare" "$out/obj_sched" "$out/obj_sequencer" "$out/compare.vvp" "$out/sched.vvp" \
  "$out/sequencer.vvp"
verilator --binary --timing -Wall -j 3 --Mdir "$out/obj_compare" --top-module tb_score_compare \
  tests/sched/lint.vlt rtl/sched/sched_mult.sv rtl/sched/score_compare.sv $primitive \
  tests/sched/tb_score_compare.sv \
  > "$out/build_compare.log" 2>&1
timeout 300 "$out/obj_compare/Vtb_score_compare" +vectors="$out/compare_vectors.txt" \
  > "$out/verilator_compare.log" 2>&1
sed -i 's/^score_compare:/verilator_compare:/' "$out/verilator_compare.log"
verdict verilator_compare "$out/verilator_compare.log"

verilator --binary --timing -Wall -j 3 --Mdir "$out/obj_sched" --top-module tb_search_scheduler \
  tests/sched/lint.vlt $rtl $primitive $models tests/sched/tb_search_scheduler.sv \
  > "$out/build_sched.log" 2>&1
for c in $cases; do
  timeout 600 "$out/obj_sched/Vtb_search_scheduler" +case="$out/cases/$c" +name="verilator_$c" \
    > "$out/verilator_$c.log" 2>&1
  verdict "verilator_$c" "$out/verilator_$c.log"
done

verilator --binary --timing -Wall -j 3 --Mdir "$out/obj_sequencer" --top-module tb_sheet_sequencer \
  tests/sched/lint.vlt rtl/top/sheet_sequencer.sv tests/sched/tb_sheet_sequencer.sv \
  > "$out/build_sequencer.log" 2>&1
timeout 300 "$out/obj_sequencer/Vtb_sheet_sequencer" > "$out/verilator_sequencer.log" 2>&1
for t in $sequencer_tests; do
  verdict "$t" "$out/verilator_sequencer.log"
done

# ICARUS
# Left out with a second argument of verilator, for planted faults that
# hang the Icarus runs until their time limits.
if [ "$only" != verilator ]; then
  iverilog -g2012 -o "$out/compare.vvp" rtl/sched/sched_mult.sv rtl/sched/score_compare.sv $primitive \
    tests/sched/tb_score_compare.sv \
    > "$out/build_icarus.log" 2>&1
  timeout 600 vvp -n "$out/compare.vvp" +vectors="$out/compare_vectors.txt" > "$out/icarus_compare.log" 2>&1
  sed -i 's/^score_compare:/icarus_compare:/' "$out/icarus_compare.log"
  verdict icarus_compare "$out/icarus_compare.log"

  iverilog -g2012 -o "$out/sched.vvp" $rtl $primitive $models tests/sched/tb_search_scheduler.sv \
    > "$out/build_icarus_sched.log" 2>&1
  for c in main abort; do
    timeout 900 vvp -n "$out/sched.vvp" +case="$out/cases/$c" +name="icarus_$c" \
      > "$out/icarus_$c.log" 2>&1
    verdict "icarus_$c" "$out/icarus_$c.log"
  done

  iverilog -g2012 -o "$out/sequencer.vvp" rtl/top/sheet_sequencer.sv tests/sched/tb_sheet_sequencer.sv \
    > "$out/build_icarus_sequencer.log" 2>&1
  timeout 300 vvp -n "$out/sequencer.vvp" > "$out/icarus_sequencer.log" 2>&1
  sed -i 's/^seq_/icarus_seq_/' "$out/icarus_sequencer.log"
  for t in $sequencer_tests; do
    verdict "icarus_$t" "$out/icarus_sequencer.log"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
