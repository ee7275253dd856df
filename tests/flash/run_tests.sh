#!/bin/bash
# usage: tests/flash/run_tests.sh BUILD_DIR [TEST...]
set -uo pipefail

build=$1
shift
# Tests of the bench with the release golden unit run on its own build.
tests=()
release_tests=()
for name in "$@"; do
  case $name in
    top_c1_*) release_tests+=("$name") ;;
    *)        tests+=("$name") ;;
  esac
done
if [ $# -eq 0 ]; then
  tests=(flash_regs_after_reset flash_updater_refusal top_r11_boot_interrupted
    top_r11_boot_interrupted_reinstall top_r11_boot_bad_crc top_r11_boot_no_confirm top_r12_slow_host
    top_b_trial_mark_boots flash_confirm_queued flash_log_full flash_reconfig_pulse)
  release_tests=(top_c1_confirm_every_boot)
fi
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

# GOLDEN UNIT OF RELEASE 1.0
# The golden image in every board's flash is the build of this commit. Its
# flash RTL is exported from git and its modules renamed, so that it sits
# beside the tree's units in one bench. A clone without the commit fails here,
# and a run that names none of these tests leaves it out.
golden_commit=f7bffcd
golden_dir="$build/golden-$golden_commit"
golden_files="rtl/common/sync_bits.sv rtl/common/pulse_sync.sv rtl/flash/qspi_master.sv rtl/flash/boot_watchdog.sv"
golden_files="$golden_files rtl/flash/flash_unit.sv"
rm -rf "$golden_dir"
mkdir -p "$golden_dir"
release_rtl=""
have_commit=0
git rev-parse -q --verify "$golden_commit^{commit}" > /dev/null && have_commit=1
if [ ${#release_tests[@]} -ne 0 ] && [ $have_commit -eq 1 ]; then
  git archive "$golden_commit" $golden_files | tar -x -C "$golden_dir"
  for file in $golden_files; do
    sed -E -i 's/\b(flash_unit|qspi_master|boot_watchdog|sync_bits|pulse_sync)\b/release_\1/g' "$golden_dir/$file"
    release_rtl="$release_rtl $golden_dir/$file"
  done
  grep -q "^module release_flash_unit" "$golden_dir/rtl/flash/flash_unit.sv"
  record "golden flash RTL of $golden_commit exported and renamed" $?
elif [ ${#release_tests[@]} -ne 0 ]; then
  echo "commit $golden_commit is not in this clone's history, so the release golden unit cannot be built"
  record "golden flash RTL of $golden_commit exported and renamed" 1
fi

# BUILDS
# Old binaries and logs go first, so a failed build or run never reuses them.
rm -rf "$build/verilator/tb_flash" "$build/tb_flash.vvp" "$build"/verilator-*.log "$build"/icarus-*.log \
  "$build"/icarus-*.rc "$build/release/tb_flash" "$build/tb_flash_release.vvp"
verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_flash -Mdir "$build/verilator" -o tb_flash $rtl $bench \
  > "$build/verilator-build.log" 2>&1
record "verilator build tb_flash" $?

iverilog -g2012 -o "$build/tb_flash.vvp" -s tb_flash $rtl $bench > "$build/icarus-build.log" 2>&1
record "icarus build tb_flash" $?

# the same bench with the release golden unit
if [ -n "$release_rtl" ]; then
  verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style +define+RELEASE_GOLDEN \
    --top-module tb_flash -Mdir "$build/release" -o tb_flash $rtl $release_rtl $bench \
    > "$build/verilator-build-release.log" 2>&1
  record "verilator build tb_flash with the $golden_commit golden unit" $?
  iverilog -g2012 -DRELEASE_GOLDEN -o "$build/tb_flash_release.vvp" -s tb_flash $rtl $release_rtl $bench \
    > "$build/icarus-build-release.log" 2>&1
  record "icarus build tb_flash with the $golden_commit golden unit" $?
fi

# TESTS
# Each test is its own run, so the flash starts from the preload every time.
# A run that ends without its PASS line counts as failed.
run_test() {
  local simulator=$1 name=$2 log="$build/$1-$2.log" status
  case $simulator in
    verilator) timeout 900 "$build/verilator/tb_flash" +test=$name > "$log" 2>&1 ;;
    release)   timeout 900 "$build/release/tb_flash" +test=$name > "$log" 2>&1 ;;
    icarus)    timeout 1800 vvp -n "$build/tb_flash.vvp" +test=$name > "$log" 2>&1 ;;
  esac
  status=$?
  grep -q "^PASS $name " "$log" && [ $status -eq 0 ]
  record "$simulator $name" $?
}

for name in "${tests[@]}"; do
  [ -x "$build/verilator/tb_flash" ] && run_test verilator "$name" || record "verilator $name (not built)" 1
done
for name in "${release_tests[@]}"; do
  [ -x "$build/release/tb_flash" ] && run_test release "$name" || record "verilator $name (not built)" 1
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
for name in "${release_tests[@]}"; do
  if [ -f "$build/tb_flash_release.vvp" ]; then
    (timeout 1800 vvp -n "$build/tb_flash_release.vvp" +test=$name > "$build/icarus-$name.log" 2>&1;
     echo $? > "$build/icarus-$name.rc") &
    pids+=($!)
  fi
done
for pid in "${pids[@]}"; do wait "$pid"; done
for name in "${tests[@]}" "${release_tests[@]}"; do
  log="$build/icarus-$name.log"
  rc=$(cat "$build/icarus-$name.rc" 2>/dev/null || echo 1)
  grep -q "^PASS $name " "$log" 2>/dev/null && [ "$rc" -eq 0 ]
  record "icarus $name" $?
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
