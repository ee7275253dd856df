ETH_BUILD ?= $(BUILD)/eth
ETH_OOC_SEEDS ?= 1 2
ETH_RTL := rtl/common/fg_pkg.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv \
  rtl/eth/eth_pkg.sv rtl/eth/rgmii_rx.sv rtl/eth/rgmii_tx.sv rtl/eth/mac_rx.sv \
  rtl/eth/eth_rx_frame.sv rtl/eth/eth_tx.sv rtl/eth/host_protocol.sv rtl/eth/eth_results.sv \
  rtl/eth/eth_core.sv rtl/eth/eth_bridge.sv
ETH_SIM := sim/ecp5/DELAYG.sv sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv sim/rgmii_host.sv tests/eth/tb_eth.sv
ETH_CORE_RTL := $(filter-out rtl/eth/rgmii_rx.sv rtl/eth/rgmii_tx.sv rtl/eth/eth_bridge.sv,$(ETH_RTL))
MDIO_RTL := rtl/common/sync_bits.sv rtl/top/regbank.sv rtl/eth/mdio_master.sv
MDIO_SIM := sim/ecp5/BB.sv tests/eth/tb_mdio.sv

.PHONY: eth-test eth-lint eth-ooc

# Verilator lint, then the Yosys slang and Icarus front ends on the same sources.
eth-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module eth_bridge tests/eth/lint.vlt \
	  sim/ecp5/DELAYG.sv sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv $(ETH_RTL)
	yosys -q -p "read_slang $(ETH_CORE_RTL) --top eth_core"
	mkdir -p $(ETH_BUILD)
	iverilog -g2012 -o $(ETH_BUILD)/eth_bridge.vvp -s eth_bridge sim/ecp5/DELAYG.sv sim/ecp5/IDDRX1F.sv \
	  sim/ecp5/ODDRX1F.sv $(ETH_RTL) 2>&1 | { grep -v "sorry: constant selects" || true; }
	test -s $(ETH_BUILD)/eth_bridge.vvp
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module mdio_master tests/eth/lint.vlt \
	  rtl/common/sync_bits.sv rtl/eth/mdio_master.sv

eth-test: eth-lint
	tests/eth/run_tests.sh $(ETH_BUILD)

# Out-of-context place and route of the core at 167 MHz, one run per seed,
# with the result FIFO's read side in front of the packer as in the image.
eth-ooc:
	mkdir -p $(ETH_BUILD)
	status=0; pids=""; \
	for seed in $(ETH_OOC_SEEDS); do \
	  flow/ooc.sh eth_core_ooc 167 $(ETH_BUILD)/ooc-seed$$seed $$seed -- \
	    $(ETH_CORE_RTL) tests/eth/eth_core_ooc.sv > $(ETH_BUILD)/ooc-seed$$seed.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(ETH_OOC_SEEDS); do \
	  echo "seed $$seed:"; grep -E "Max frequency for clock" $(ETH_BUILD)/ooc-seed$$seed/pnr.log | tail -n 3; \
	done; \
	exit $$status
