#!/bin/bash
# usage: tests/sdram/run_tests.sh BUILD_DIR
set -uo pipefail

build=$1
rtl="rtl/common/fg_pkg.sv rtl/sdram/sdram_arbiter.sv rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_channel.sv"
phy="rtl/sdram/sdram_io_cells.sv rtl/sdram/sdram_phy.sv"
cells_bb="$(yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v"
passed=0
failed=0
mkdir -p "$build"
export TMPDIR=/tmp

record() {
  if [ "$2" -eq 0 ]; then passed=$((passed + 1)); echo "pass  $1"
  else failed=$((failed + 1)); echo "FAIL  $1"; fi
}

# LINT
verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/lint.vlt $rtl --top-module sdram_channel \
  > "$build/lint-channel.log" 2>&1
record "verilator lint -Wall sdram_channel" $?

verilator --lint-only -Wall rtl/lint.vlt tests/sdram/io_cell_models.sv rtl/sdram/sdram_phy.sv \
  --top-module sdram_phy > "$build/lint-phy.log" 2>&1
record "verilator lint -Wall sdram_phy" $?

verilator --lint-only -Wall --timing sim/sdram_model.sv --top-module sdram_model \
  > "$build/lint-model.log" 2>&1
record "verilator lint -Wall sdram_model" $?

iverilog -g2012 -o "$build/channel.vvp" -s sdram_channel $rtl > "$build/icarus-rtl.log" 2>&1
record "icarus elaboration" $?

yosys -q -l "$build/slang.log" -p "read_slang -v $cells_bb $rtl $phy --top sdram_channel --top sdram_phy" \
  > /dev/null 2>&1
record "yosys read_slang" $?

# PORT BOUNDARY
# No client input of the channel may reach an output without a flop. Every
# output leaves a flop directly (each ready is a flop that the reset clears)
# and every input meets a flop within two, because ABC maps a stage's flag
# update and enable as two levels. The read data passes straight from the
# PHY's read register. The builder drives its write ports from flops.
mkdir -p "$build/boundary"
yosys -q -l "$build/boundary/channel.log" -p "read_slang $rtl --top sdram_channel; \
  synth_ecp5 -top sdram_channel -nowidelut -json $build/boundary/channel.json" > /dev/null 2>&1 &&
"${PYTHON:-python3}" tests/sdram/check_boundary.py "$build/boundary/channel.json" sdram_channel \
  --inputs cmd_valid cmd wr_valid wr_data --outputs cmd_ready wr_ready rd_valid rd_last rd_data \
  --sources rst rst_ctrl sdram_dq_in --input-levels 2 --output-levels 0 > "$build/boundary/channel.txt" 2>&1
status=$?
head -n 1 "$build/boundary/channel.txt"
record "channel ports registered" $status

yosys -q -l "$build/boundary/builder.log" -p "read_slang rtl/common/fg_pkg.sv rtl/pyramid/pyramid_builder.sv \
  --top pyramid_builder; synth_ecp5 -top pyramid_builder -nowidelut -json $build/boundary/builder.json" \
  > /dev/null 2>&1 &&
"${PYTHON:-python3}" tests/sdram/check_boundary.py "$build/boundary/builder.json" pyramid_builder \
  --inputs own_cmd_ready own_wd_ready mirror_cmd_ready mirror_wd_ready \
  --outputs own_cmd_valid own_cmd own_wd_valid own_wd_data mirror_cmd_valid mirror_cmd mirror_wd_valid \
  mirror_wd_data --input-levels 2 --output-levels 0 > "$build/boundary/builder.txt" 2>&1
status=$?
head -n 1 "$build/boundary/builder.txt"
record "builder write ports registered" $status

# PAD REGISTERS
# Every one of the 56 SDRAM pads must have its registers in an I/O cell, and
# the only fabric flops left are the probe's 64 state bits, the 32-bit read
# data register behind the capture registers and one reset copy for each of
# the 55 pads with registers.
mkdir -p "$build/phy"
yosys -q -l "$build/phy/synth.log" -p "read_slang -v $cells_bb $phy tests/sdram/phy_probe_top.sv \
  --top phy_probe_top; synth_ecp5 -top phy_probe_top -json $build/phy/probe.json" > /dev/null 2>&1 &&
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$build/phy/probe.json" \
  --lpf constraints/flufftail.lpf --pack-only --log "$build/phy/pack.log" -q > /dev/null 2>&1
status=$?
io_registers=$(grep -c "IOLOGIC component" "$build/phy/pack.log" 2>/dev/null)
fabric_flops=$(awk '$2 == "TRELLIS_FF:" { sub("/", "", $3); print $3 }' "$build/phy/pack.log" 2>/dev/null)
[ "${io_registers:-0}" -eq 56 ] && [ "${fabric_flops:-0}" -eq 151 ] || status=1
record "pad registers in I/O cells: ${io_registers:-none} of 56 pads, ${fabric_flops:-none} fabric flops (151)" $status

# TESTBENCH
verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sdram -Mdir "$build/verilator" -o tb_sdram \
  $rtl rtl/sdram/sdram_phy.sv tests/sdram/io_cell_models.sv sim/sdram_model.sv tests/sdram/tb_sdram.sv \
  > "$build/verilator-build.log" 2>&1
built=$?
record "verilator build tb_sdram" $built

log="$build/tb_sdram.log"
rm -f "$log"
if [ $built -eq 0 ]; then
  (cd "$build" && timeout 900 verilator/tb_sdram +verilator+error+limit+100000 > tb_sdram.log 2>&1)
  status=$?
else
  status=1
fi
checks=$(grep -cE "^(PASS|FAIL) " "$log" 2>/dev/null)
while read -r verdict line; do
  [ "$verdict" = PASS ]; record "tb_sdram $line" $?
done < <(grep -E "^(PASS|FAIL) " "$log" 2>/dev/null)
grep -q "^[0-9]* passed, 0 failed" "$log" 2>/dev/null && [ $status -eq 0 ] && [ "${checks:-0}" -ge 14 ]
record "tb_sdram completed with ${checks:-0} checks" $?

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
