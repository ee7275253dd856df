SDRAM_BUILD ?= $(BUILD)/sdram
SDRAM_OOC_SEEDS ?= 1 2 3
SDRAM_OOC_MHZ ?= 167

.PHONY: sdram-test sdram-ooc

sdram-test:
	tests/sdram/run_tests.sh $(SDRAM_BUILD)/test

# Out-of-context place and route at 167 MHz (sys_clk plus a third), one run
# per seed side by side: the channel alone, then a pyramid builder with its
# pixel FIFO on the channel, which shows the write handshake between them. A
# seed that misses the frequency or fails to route fails the target.
SDRAM_OOC_RTL := rtl/common/fg_pkg.sv rtl/sdram/sdram_arbiter.sv rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_channel.sv
SDRAM_LOOP_RTL := rtl/common/fg_pkg.sv rtl/common/sync_bits.sv rtl/camera/pixel_fifo.sv \
  rtl/pyramid/pyramid_builder.sv rtl/pyramid/pyramid_with_fifo.sv rtl/sdram/sdram_arbiter.sv \
  rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_channel.sv rtl/pyramid/pyramid_with_channel.sv

sdram-ooc:
	mkdir -p $(SDRAM_BUILD)
	status=0; \
	for unit in sdram_channel pyramid_with_channel; do \
	  if [ $$unit = sdram_channel ]; then rtl="$(SDRAM_OOC_RTL)"; else rtl="$(SDRAM_LOOP_RTL)"; fi; \
	  pids=""; \
	  for seed in $(SDRAM_OOC_SEEDS); do \
	    flow/ooc.sh $$unit $(SDRAM_OOC_MHZ) $(SDRAM_BUILD)/ooc-$$unit-seed$$seed $$seed -- $$rtl \
	      > $(SDRAM_BUILD)/ooc-$$unit-seed$$seed.out 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for seed in $(SDRAM_OOC_SEEDS); do \
	    line=$$(grep "Max frequency for clock *'clk'" $(SDRAM_BUILD)/ooc-$$unit-seed$$seed/pnr.log | tail -n 1); \
	    echo "$$unit seed $$seed: $${line#*clock }"; \
	    echo "$$line" | grep -q PASS || status=1; \
	  done; \
	done; \
	exit $$status
