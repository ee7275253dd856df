#!/bin/bash
# usage: flow/ooc.sh TOP FREQ_MHZ OUTDIR [SEED] -- SOURCES...
set -euo pipefail

top=$1; freq=$2; out=$3; shift 3
seed=1
if [ "${1:-}" != "--" ]; then seed=$1; shift; fi
[ "${1:-}" = "--" ] || { echo "ooc.sh: expected -- before the sources" >&2; exit 2; }
shift
[ $# -gt 0 ] || { echo "ooc.sh: no sources" >&2; exit 2; }
for tool in yosys nextpnr-ecp5; do
  command -v $tool >/dev/null || { echo "ooc.sh: $tool not found" >&2; exit 2; }
done

mkdir -p "$out"
export TMPDIR=/tmp

# SYNTHESIS
cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$out/synth.log" -p "read_slang -v $cells_bb $* --top $top; synth_ecp5 -top $top -nowidelut -json $out/$top.json; tee -o $out/stat.txt stat"

# PLACE AND ROUTE
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$top.json" \
  --out-of-context --freq "$freq" --seed "$seed" --placer static ${OOC_PRE_PLACE:+--pre-place "$OOC_PRE_PLACE"} \
  --report "$out/report.json" --log "$out/pnr.log" -q || {
  echo "ooc.sh: nextpnr failed, see $out/pnr.log" >&2; exit 1; }

# SUMMARY
grep -E "Max frequency for clock|Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW):" "$out/pnr.log" | tail -n 12
