#!/bin/bash
# Synthesizes and places one camera link with its pads, so the edge clock,
# divider, delay lines and gearing are checked against the device.
set -euo pipefail
out=${1:-build/camera/phy}
mkdir -p "$out"
export TMPDIR=/tmp
cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/synth.log" -p "read_slang -v $cells_bb rtl/common/fg_pkg.sv rtl/common/sync_bits.sv \
  rtl/common/reset_sync.sv rtl/camera/cam_phy.sv rtl/camera/cam_link_rx.sv rtl/camera/pixel_fifo.sv \
  rtl/camera/cam_clock_monitor.sv rtl/camera/cam_link.sv tests/camera/phy_check_top.sv --top phy_check_top; \
  synth_ecp5 -top phy_check_top -json $out/phy_check_top.json; tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/phy_check_top.json" \
  --lpf tests/camera/phy_check.lpf --seed 1 --report "$out/report.json" --log "$out/pnr.log" -q

grep -E "Max frequency for clock|Info: +(DP16KD|ECLKSYNCB|CLKDIVF|DELAYF|IOLOGIC|TRELLIS_IO):" "$out/pnr.log"
