#!/bin/bash
# usage: tests/eth/run_tests.sh BUILD_DIR
set -uo pipefail

build=${1:-build/eth}
mkdir -p "$build"
eval "$(make -s --no-print-directory -f tests/eth/eth.mk -f - print-sources <<'MK'
print-sources:
	@echo 'rtl="$(ETH_RTL)"; sim="$(ETH_SIM)"'
MK
)"

# VERILATOR
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_eth \
  -Mdir "$build/obj_tb" $rtl $sim > "$build/verilator_build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 20 "$build/verilator_build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/obj_tb/Vtb_eth" +out="$build" +cases=tests/cases/eth | tee "$build/tb_eth.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/tb_eth.log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
failed=$(echo "$summary" | sed 's/.* passed, \([0-9]*\) failed/\1/')
[ "$failed" -eq 0 ]
