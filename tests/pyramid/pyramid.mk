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
  full_width:+case=$(PYRAMID_CASES)/full,+width=1600,+height=1000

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
