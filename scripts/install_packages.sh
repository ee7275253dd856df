#!/bin/bash
set -euo pipefail
export DEBIAN_FRONTEND=noninteractive

apt-get update -qq
apt-get install -y -qq --no-install-recommends make python3 python3-numpy python3-pytest g++ rumur >/dev/null

# The FPGA tools come with this kind of machine; on a bare Debian host take the
# distribution's. Debian has no sby, so a host without it or yices fails below.
missing=""
for tool in yosys nextpnr-ecp5 ecppack verilator iverilog; do
  command -v $tool >/dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
  echo "installing from Debian:$missing"
  apt-get install -y -qq yosys nextpnr-ecp5 fpga-trellis verilator iverilog >/dev/null
fi
for tool in yosys nextpnr-ecp5 ecppack verilator iverilog sby yices-smt2 rumur; do
  command -v $tool >/dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done
/usr/bin/python3 -c "import numpy, pytest" || { echo "numpy or pytest missing for /usr/bin/python3" >&2; exit 1; }
