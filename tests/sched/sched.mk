SCHED_BUILD ?= $(BUILD)/sched
SCHED_OOC_SEEDS ?= 1 2 3
SCHED_ONLY ?=
SCHED_RTL := rtl/common/fg_pkg.sv rtl/sched/sched_mult.sv rtl/sched/score_compare.sv \
             rtl/sched/search_scheduler.sv

.PHONY: sched-test sched-ooc sched-size

sched-test:
	tests/sched/run_tests.sh $(SCHED_BUILD) $(SCHED_ONLY)

# Out-of-context timing at 150 MHz, one place and route per seed, side by side.
sched-ooc:
	mkdir -p $(SCHED_BUILD)
	for seed in $(SCHED_OOC_SEEDS); do \
	  flow/ooc.sh search_scheduler 150 $(SCHED_BUILD)/ooc-seed$$seed $$seed -- \
	    $(SCHED_RTL) > $(SCHED_BUILD)/ooc-seed$$seed.out 2>&1 & \
	done; wait
	status=0; \
	for seed in $(SCHED_OOC_SEEDS); do \
	  routed=$$(grep "Max frequency" $(SCHED_BUILD)/ooc-seed$$seed/pnr.log 2>/dev/null | tail -n 1); \
	  echo "seed $$seed: $${routed:-no routed figure}" | sed 's/Info: *//; s/ERROR: *//'; \
	  echo "$$routed" | grep -q "PASS at" || status=1; \
	done; \
	exit $$status

# Cell counts by RTL block, from a flattened synth_ecp5 netlist.
sched-size:
	mkdir -p $(SCHED_BUILD)/size
	yosys -q -l $(SCHED_BUILD)/size/synth.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  $(SCHED_RTL) --top search_scheduler; synth_ecp5 -top search_scheduler -nowidelut \
	  -json $(SCHED_BUILD)/size/search_scheduler.json"
	$(PYTHON) tests/sched/size_by_block.py $(SCHED_BUILD)/size/search_scheduler.json
