PYRAMID_BUILD := $(BUILD)/pyramid
PYRAMID_CASES := $(PYRAMID_BUILD)/cases
PYRAMID_SOURCES := rtl/common/fg_pkg.sv rtl/pyramid/pyramid_builder.sv tests/pyramid/tb_pyramid.sv
PYRAMID_SIM := $(PYRAMID_BUILD)/obj/tb_pyramid
PYRAMID_ICARUS := $(PYRAMID_BUILD)/pyramid_builder.vvp

# name:plusargs
PYRAMID_RUNS := \
  short:+case=$(PYRAMID_CASES)/short \
  short_fast:+case=$(PYRAMID_CASES)/short,+valid=100,+ready=100,+seed=3 \
  short_slow:+case=$(PYRAMID_CASES)/short,+valid=30,+ready=20,+seed=4 \
  full_width:+case=$(PYRAMID_CASES)/full,+width=1600,+height=1000 \
  last_bad:+case=$(PYRAMID_CASES)/last_bad \
  last_bad_slow:+case=$(PYRAMID_CASES)/last_bad,+valid=30,+ready=20,+seed=6 \
  bad_number:+case=$(PYRAMID_CASES)/bad_number \
  bad_number_slow:+case=$(PYRAMID_CASES)/bad_number,+valid=30,+ready=20,+seed=9 \
  past_height:+case=$(PYRAMID_CASES)/past_height \
  past_height_slow:+case=$(PYRAMID_CASES)/past_height,+valid=30,+ready=20,+seed=10 \
  size_change:+case=$(PYRAMID_CASES)/size_change \
  size_change_slow:+case=$(PYRAMID_CASES)/size_change,+valid=30,+ready=20,+seed=12 \
  size_grow:+case=$(PYRAMID_CASES)/size_grow \
  size_grow_slow:+case=$(PYRAMID_CASES)/size_grow,+valid=30,+ready=20,+seed=14 \
  width_shrink_open:+case=$(PYRAMID_CASES)/width_shrink_open \
  width_shrink_open_slow:+case=$(PYRAMID_CASES)/width_shrink_open,+valid=30,+ready=20,+seed=16 \
  width_shrink_done:+case=$(PYRAMID_CASES)/width_shrink_done \
  width_shrink_done_slow:+case=$(PYRAMID_CASES)/width_shrink_done,+valid=30,+ready=20,+seed=18 \
  width_grow:+case=$(PYRAMID_CASES)/width_grow \
  width_grow_slow:+case=$(PYRAMID_CASES)/width_grow,+valid=30,+ready=20,+seed=20

.PHONY: pyramid-test pyramid-build

$(PYRAMID_SIM): $(PYRAMID_SOURCES)
	@mkdir -p $(PYRAMID_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
	  --Mdir $(PYRAMID_BUILD)/obj --top-module tb_pyramid -o tb_pyramid $(PYRAMID_SOURCES) \
	  > $(PYRAMID_BUILD)/build.log 2>&1 || { tail -20 $(PYRAMID_BUILD)/build.log; exit 1; }

# Icarus elaborates the builder alone; its run of the testbench crashes at start-up
$(PYRAMID_ICARUS): rtl/common/fg_pkg.sv rtl/pyramid/pyramid_builder.sv
	@mkdir -p $(PYRAMID_BUILD)
	iverilog -g2012 -s pyramid_builder -o $@ $^ > $(PYRAMID_BUILD)/icarus.log 2>&1 \
	  || { tail -20 $(PYRAMID_BUILD)/icarus.log; exit 1; }

pyramid-build: $(PYRAMID_SIM) $(PYRAMID_ICARUS)

# A run passes only if it prints its PASS line; a crash, time-out or missing line fails
pyramid-test: $(PYRAMID_SIM) $(PYRAMID_ICARUS) tests/pyramid/make_cases.py
	@$(PYTHON) tests/pyramid/make_cases.py $(PYRAMID_CASES)
	@pass=0; fail=0; \
	for run in $(PYRAMID_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  if timeout 300 $(PYRAMID_SIM) $$args > $(PYRAMID_BUILD)/$$name.log 2>&1 && \
	     grep -q "^PASS " $(PYRAMID_BUILD)/$$name.log; then \
	    pass=$$((pass + 1)); echo "PASS pyramid $$name"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL pyramid $$name (see $(PYRAMID_BUILD)/$$name.log)"; \
	  fi; \
	done; \
	echo "pyramid-test: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# Out-of-context timing of the builder with its pixel FIFO at 167 MHz (sys_clk
# plus a third), because in the image the builder's input comes straight from
# the FIFO's block RAM. One place and route per seed, side by side; a seed that
# misses or fails to route fails the target.
PYRAMID_OOC_SEEDS ?= 1 2 3
PYRAMID_OOC_RTL := rtl/common/fg_pkg.sv rtl/common/sync_bits.sv rtl/camera/pixel_fifo.sv \
  rtl/pyramid/pyramid_builder.sv rtl/pyramid/pyramid_with_fifo.sv

.PHONY: pyramid-ooc
pyramid-ooc:
	mkdir -p $(PYRAMID_BUILD)
	status=0; pids=""; \
	for seed in $(PYRAMID_OOC_SEEDS); do \
	  flow/ooc.sh pyramid_with_fifo 167 $(PYRAMID_BUILD)/ooc-seed$$seed $$seed -- $(PYRAMID_OOC_RTL) \
	    > $(PYRAMID_BUILD)/ooc-seed$$seed.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(PYRAMID_OOC_SEEDS); do \
	  line=$$(grep "Max frequency for clock *'clk'" $(PYRAMID_BUILD)/ooc-seed$$seed/pnr.log | tail -n 1); \
	  echo "seed $$seed: $${line#*clock }"; \
	  echo "$$line" | grep -q PASS || status=1; \
	done; \
	exit $$status
