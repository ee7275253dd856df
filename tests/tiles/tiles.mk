TILES_BUILD ?= $(BUILD)/tiles
TILES_OOC_SEEDS ?= 1 2 3
TILES_OOC_MHZ ?= 167
TILES_PARTS ?=

.PHONY: tiles-test tiles-ooc tiles-formal fifo-formal tiles-epoch-miter

tiles-test:
	tests/tiles/run_tests.sh $(TILES_BUILD)/test $(TILES_PARTS)

# Bounded check, outside CI, that no word of an earlier epoch reaches the
# delivery stage, both clocks from one input.
tiles-formal:
	mkdir -p $(TILES_BUILD)
	sby -f -d $(TILES_BUILD)/formal tests/tiles/tile_epoch.sby

# Bounded check, outside CI, that the epoch step changes no output of the
# tile distribution: the design against a copy with planted fault row 7,
# both clocks from one input and either domain reset at any time. The copy
# is written by the planted-fault script, so it follows row 7's line.
tiles-epoch-miter:
	mkdir -p $(TILES_BUILD)/epoch-miter
	$(PYTHON) scripts/mutate.py plant 7 | sed 's/^module tile_dist$$/module tile_dist_fixed_epoch/' \
	  > $(TILES_BUILD)/epoch-miter/tile_dist_fixed_epoch.sv
	grep -q '^module tile_dist_fixed_epoch$$' $(TILES_BUILD)/epoch-miter/tile_dist_fixed_epoch.sv
	sed 's|@COPY@|$(TILES_BUILD)/epoch-miter/tile_dist_fixed_epoch.sv|' tests/tiles/tile_epoch_miter.sby \
	  > $(TILES_BUILD)/epoch-miter/miter.sby
	sby -f -d $(TILES_BUILD)/epoch-miter/run $(TILES_BUILD)/epoch-miter/miter.sby

# Bounded check of async_fifo alone with free clocks and resets of either
# side at any time, with and without the output register, and in the tile
# FIFOs' settings (FLUSH_REG with FULL_AHEAD, FULL_AHEAD alone). sby fails on a
# counterexample, an error or a missing solver. It is not a proof: 50 steps
# allow at most 25 edges of each clock, which covers power-up, filling the
# four words and two resets close together with their handshakes. The
# previous FIFO failed it at step 35.
fifo-formal:
	mkdir -p $(TILES_BUILD)
	sby -f -j 2 --prefix $(TILES_BUILD)/fifo-formal tests/tiles/async_fifo.sby

# Out-of-context place and route of tile_dist. ooc.sh takes one frequency,
# so both clocks are constrained to 167 MHz, the sys_clk target, and each
# clock's reached frequency is judged against its own target: 150 MHz for
# engine_clk and 167 MHz for sys_clk. The target fails if nextpnr fails.
tiles-ooc:
	mkdir -p $(TILES_BUILD)
	status=0; pids=""; \
	for seed in $(TILES_OOC_SEEDS); do \
	  flow/ooc.sh tile_dist $(TILES_OOC_MHZ) $(TILES_BUILD)/ooc-seed$$seed $$seed -- \
	    rtl/common/fg_pkg.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv rtl/tiles/tile_pkg.sv \
	    rtl/tiles/tile_fetch.sv rtl/tiles/tile_dist.sv > $(TILES_BUILD)/ooc-seed$$seed.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	for seed in $(TILES_OOC_SEEDS); do \
	  log=$(TILES_BUILD)/ooc-seed$$seed/pnr.log; \
	  grep -q "Routing complete" $$log || { echo "seed $$seed: not routed"; status=1; }; \
	  for target in engine_clk:150 sys_clk:167; do \
	    clock=$${target%:*}; line=$$(grep "Max frequency for clock *'$$clock'" $$log | tail -n 1); \
	    mhz=$$(echo "$$line" | sed -n 's/.*: \([0-9.]*\) MHz.*/\1/p'); \
	    verdict=$$(awk -v f="$${mhz:-0}" -v t="$${target#*:}" 'BEGIN { print (f >= t) ? "meets" : "misses" }'); \
	    echo "seed $$seed: $$clock $${mhz:-none} MHz, $$verdict $${target#*:} MHz"; \
	    [ "$$verdict" = meets ] || status=1; \
	  done; \
	done; \
	exit $$status
