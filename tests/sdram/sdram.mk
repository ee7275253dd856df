SDRAM_BUILD ?= build/sdram
SDRAM_OOC_SEEDS ?= 1 2
SDRAM_OOC_MHZ ?= 167

.PHONY: sdram-test sdram-ooc

sdram-test:
	tests/sdram/run_tests.sh $(SDRAM_BUILD)/test

# Out-of-context place and route of the arbiter and scheduler at 167 MHz
# (sys_clk plus a third), one run per seed side by side. A seed that misses
# the frequency or fails to route fails the target.
sdram-ooc:
	mkdir -p $(SDRAM_BUILD)
	status=0; pids=""; \
	for seed in $(SDRAM_OOC_SEEDS); do \
	  flow/ooc.sh sdram_channel $(SDRAM_OOC_MHZ) $(SDRAM_BUILD)/ooc-seed$$seed $$seed -- \
	    rtl/common/fg_pkg.sv rtl/sdram/sdram_arbiter.sv rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_channel.sv \
	    > $(SDRAM_BUILD)/ooc-seed$$seed.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(SDRAM_OOC_SEEDS); do \
	  line=$$(grep 'Max frequency' $(SDRAM_BUILD)/ooc-seed$$seed/pnr.log | tail -n 1); \
	  echo "seed $$seed: $${line#*clock }"; \
	  echo "$$line" | grep -q PASS || status=1; \
	done; \
	exit $$status
