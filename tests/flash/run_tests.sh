#!/bin/bash
# usage: tests/flash/run_tests.sh BUILD_DIR [TEST...]
set -uo pipefail

build=$1
shift
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(flash_regs_after_reset flash_updater_refusal top_r11_boot_interrupted
  top_r11_boot_interrupted_reinstall top_r11_boot_bad_crc top_r11_boot_no_confirm top_r12_slow_host
  top_b_trial_mark_boots flash_confirm_queued flash_log_full flash_reconfig_pulse)
rtl="rtl/common/sync_bits.sv rtl/common/pulse_sync.sv rtl/flash/qspi_master.sv rtl/flash/boot_watchdog.sv"
rtl="$rtl rtl/flash/flash_unit.sv"
bench="sim/qspi_flash.sv tests/flash/tb_flash.sv"
cells_bb="$(yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v"
passed=0
failed=0
mkdir -p "$build"
export TMPDIR=/tmp

record() {
  if [ "$2" -eq 0 ]; then passed=$((passed + 1)); echo "pass  $1"
  else failed=$((failed + 1)); echo "FAIL  $1"; fi
}

# LINT AND ELABORATION
verilator --lint-only -Wall rtl/lint.vlt tests/flash/lint.vlt $rtl --top-module flash_unit \
  > "$build/lint-rtl.log" 2>&1
record "verilator lint -Wall flash_unit" $?

verilator --lint-only -Wall --timing rtl/lint.vlt tests/flash/lint.vlt sim/qspi_flash.sv \
  --top-module qspi_flash > "$build/lint-model.log" 2>&1
record "verilator lint -Wall qspi_flash" $?

verilator --lint-only -Wall --timing --timescale 1ns/1ps rtl/lint.vlt tests/flash/lint.vlt $rtl $bench \
  --top-module tb_flash > "$build/lint-bench.log" 2>&1
record "verilator lint -Wall tb_flash" $?

iverilog -g2012 -o "$build/rtl.vvp" -s flash_unit $rtl > "$build/icarus-rtl.log" 2>&1
record "icarus elaboration flash_unit" $?

yosys -q -l "$build/slang.log" -p "read_slang -v $cells_bb $rtl --top flash_unit" > /dev/null 2>&1
record "yosys read_slang flash_unit" $?

python3 tests/flash/make_cases.py tests/cases/flash > "$build/cases.log" 2>&1
record "boot model inputs" $?

# BUILDS
# Old binaries and logs go first, so a failed build or run never reuses them.
rm -rf "$build/verilator/tb_flash" "$build/tb_flash.vvp" "$build"/verilator-*.log "$build"/icarus-*.log \
  "$build"/icarus-*.rc
verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_flash -Mdir "$build/verilator" -o tb_flash $rtl $bench \
  > "$build/verilator-build.log" 2>&1
record "verilator build tb_flash" $?

iverilog -g2012 -o "$build/tb_flash.vvp" -s tb_flash $rtl $bench > "$build/icarus-build.log" 2>&1
record "icarus build tb_flash" $?

# TESTS
# Each test is its own run, so the flash starts from the preload every time.
# A run that ends without its PASS line counts as failed.
run_test() {
  local simulator=$1 name=$2 log="$build/$1-$2.log" status
  case $simulator in
    verilator) timeout 900 "$build/verilator/tb_flash" +test=$name > "$log" 2>&1 ;;
    icarus)    timeout 1800 vvp -n "$build/tb_flash.vvp" +test=$name > "$log" 2>&1 ;;
  esac
  status=$?
  grep -q "^PASS $name " "$log" && [ $status -eq 0 ]
  record "$simulator $name" $?
}

for name in "${tests[@]}"; do
  [ -x "$build/verilator/tb_flash" ] && run_test verilator "$name" || record "verilator $name (not built)" 1
done

# Icarus runs three tests side by side.
pids=()
for name in "${tests[@]}"; do
  if [ -f "$build/tb_flash.vvp" ]; then
    (timeout 1800 vvp -n "$build/tb_flash.vvp" +test=$name > "$build/icarus-$name.log" 2>&1;
     echo $? > "$build/icarus-$name.rc") &
    pids+=($!)
    if [ ${#pids[@]} -ge 3 ]; then wait "${pids[0]}"; pids=("${pids[@]:1}"); fi
  fi
done
for pid in "${pids[@]}"; do wait "$pid"; done
for name in "${tests[@]}"; do
  log="$build/icarus-$name.log"
  rc=$(cat "$build/icarus-$name.rc" 2>/dev/null || echo 1)
  grep -q "^PASS $name " "$log" 2>/dev/null && [ "$rc" -eq 0 ]
  record "icarus $name" $?
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
