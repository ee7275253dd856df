TILES_BUILD ?= build/tiles
TILES_OOC_SEEDS ?= 1 2
TILES_OOC_MHZ ?= 167

.PHONY: tiles-test tiles-ooc

tiles-test:
	tests/tiles/run_tests.sh $(TILES_BUILD)/test

# Out-of-context place and route of tile_dist, both clocks constrained to
# 167 MHz because ooc.sh takes one frequency. That covers the engine side
# (150 MHz target) and the sys_clk side (167 MHz target).
tiles-ooc:
	mkdir -p $(TILES_BUILD)
	status=0; pids=""; \
	for seed in $(TILES_OOC_SEEDS); do \
	  flow/ooc.sh tile_dist $(TILES_OOC_MHZ) $(TILES_BUILD)/ooc-seed$$seed $$seed -- \
	    rtl/common/fg_pkg.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv rtl/tiles/tile_pkg.sv \
	    rtl/tiles/tile_fetch.sv rtl/tiles/tile_dist.sv > $(TILES_BUILD)/ooc-seed$$seed.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(TILES_OOC_SEEDS); do \
	  grep 'Max frequency' $(TILES_BUILD)/ooc-seed$$seed/pnr.log | sed "s/^Info: */seed $$seed: /"; \
	  ! grep 'Max frequency' $(TILES_BUILD)/ooc-seed$$seed/pnr.log | grep -q FAIL || status=1; \
	  grep -q 'Max frequency' $(TILES_BUILD)/ooc-seed$$seed/pnr.log || status=1; \
	done; \
	exit $$status
