#!/bin/bash
# usage: tests/tiles/run_tests.sh BUILD_DIR [lint|fifo|cdc|dist ...], parts apart by spaces or commas
set -uo pipefail

build=$1
shift
parts=" $(echo "${*:-lint fifo cdc dist}" | tr ',' ' ') "
for part in $parts; do
  case $part in
    lint|fifo|cdc|dist) ;;
    *) echo "run_tests.sh: no part $part"; exit 1 ;;
  esac
done
cdc="rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/async_fifo.sv \
rtl/top/value_snapshot.sv"
rtl="rtl/common/fg_pkg.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv rtl/tiles/tile_pkg.sv \
rtl/tiles/tile_fetch.sv rtl/tiles/tile_dist.sv"
passed=0
failed=0
mkdir -p "$build"
export TMPDIR=/tmp

record() {
  if [ "$2" -eq 0 ]; then passed=$((passed + 1)); echo "pass  $1"
  else failed=$((failed + 1)); echo "FAIL  $1"; fi
}

# Run a testbench binary and count each of its PASS and FAIL lines.
run_bench() {
  local name=$1 binary=$2 minimum=$3 log="$build/${1// /-}.log" status checks verdict line
  rm -f "$log"
  if [ -x "$binary" ]; then
    timeout 900 "$binary" +verilator+error+limit+100000 "${@:4}" > "$log" 2>&1
    status=$?
  else
    status=1
  fi
  while read -r verdict line; do
    [ "$verdict" = PASS ]; record "$name $line" $?
  done < <(grep -E "^(PASS|FAIL) " "$log" 2>/dev/null)
  checks=$(grep -cE "^(PASS|FAIL) " "$log" 2>/dev/null)
  grep -q "^[0-9]* passed, 0 failed" "$log" 2>/dev/null && [ $status -eq 0 ] && [ "${checks:-0}" -ge "$minimum" ]
  record "$name completed with ${checks:-0} checks" $?
}

# LINT
if [[ $parts == *" lint "* ]]; then
  for top in async_fifo pulse_sync reset_sync sync_bits value_snapshot; do
    verilator --lint-only -Wall $cdc --top-module $top > "$build/lint-$top.log" 2>&1
    record "verilator lint -Wall $top" $?
  done

  verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/lint.vlt $rtl --top-module tile_dist \
    > "$build/lint-tile_dist.log" 2>&1
  record "verilator lint -Wall tile_dist" $?

  iverilog -g2012 -o "$build/tile_dist.vvp" -s tile_dist $rtl > "$build/icarus-rtl.log" 2>&1
  record "icarus elaboration tile_dist" $?

  yosys -q -l "$build/slang.log" -p "read_slang $rtl rtl/common/reset_sync.sv rtl/common/pulse_sync.sv \
    --top tile_dist --top reset_sync --top pulse_sync" > /dev/null 2>&1
  record "yosys read_slang" $?
fi

# CLOCK-CROSSING FIFO
if [[ $parts == *" fifo "* ]]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_async_fifo \
    -Mdir "$build/fifo-verilator" -o tb_async_fifo tests/tiles/tb_async_fifo.sv \
    rtl/common/async_fifo.sv rtl/common/sync_bits.sv > "$build/fifo-verilator-build.log" 2>&1
  record "verilator build tb_async_fifo" $?
  run_bench "verilator tb_async_fifo" "$build/fifo-verilator/tb_async_fifo" 3

  iverilog -g2012 -o "$build/tb_async_fifo.vvp" -s tb_async_fifo tests/tiles/tb_async_fifo.sv \
    rtl/common/async_fifo.sv rtl/common/sync_bits.sv > "$build/fifo-icarus-build.log" 2>&1
  record "icarus build tb_async_fifo" $?
  log="$build/icarus-tb_async_fifo.log"
  timeout 900 vvp -n "$build/tb_async_fifo.vvp" > "$log" 2>&1
  grep -q "^5 passed, 0 failed" "$log"
  status=$?
  record "icarus tb_async_fifo: $(grep -E '^[0-9]+ passed' "$log" 2>/dev/null)" $status
fi

# PULSE, RESET AND VALUE SYNCHRONIZERS
if [[ $parts == *" cdc "* ]]; then
  cdc_bench="tests/tiles/tb_cdc.sv rtl/common/pulse_sync.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv \
  rtl/top/value_snapshot.sv"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_cdc \
    -Mdir "$build/cdc-verilator" -o tb_cdc $cdc_bench > "$build/cdc-verilator-build.log" 2>&1
  record "verilator build tb_cdc" $?
  run_bench "verilator tb_cdc" "$build/cdc-verilator/tb_cdc" 8

  iverilog -g2012 -o "$build/tb_cdc.vvp" -s tb_cdc $cdc_bench > "$build/cdc-icarus-build.log" 2>&1
  record "icarus build tb_cdc" $?
  log="$build/icarus-tb_cdc.log"
  timeout 900 vvp -n "$build/tb_cdc.vvp" > "$log" 2>&1
  grep -q "^8 passed, 0 failed" "$log"
  status=$?
  record "icarus tb_cdc: $(grep -E '^[0-9]+ passed' "$log" 2>/dev/null)" $status
fi

# TILE DISTRIBUTION
if [[ $parts == *" dist "* ]]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_tile_dist \
    -Mdir "$build/verilator" -o tb_tile_dist $rtl tests/tiles/tb_tile_dist.sv \
    > "$build/verilator-build.log" 2>&1
  record "verilator build tb_tile_dist" $?
  run_bench "tb_tile_dist" "$build/verilator/tb_tile_dist" 12
  run_bench "tb_tile_dist equal clocks" "$build/verilator/tb_tile_dist" 12 +engine_half=4.0
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
