GLUE_BUILD ?= $(BUILD)/glue

.PHONY: glue-test

glue-test:
	mkdir -p $(GLUE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_bad_line_map \
	  -Mdir $(GLUE_BUILD)/bad_line_map -o tb rtl/top/bad_line_map.sv tests/glue/tb_bad_line_map.sv > $(GLUE_BUILD)/bad_line_map.log 2>&1
	$(GLUE_BUILD)/bad_line_map/tb | tee $(GLUE_BUILD)/bad_line_map.out
	grep -q "^1 passed, 0 failed" $(GLUE_BUILD)/bad_line_map.out

# Out-of-context place and route of the bad-line map at 167 MHz, one run per
# seed. ooc.sh takes one frequency, so engine_clk is held to 167 MHz as well.
GLUE_OOC_SEEDS ?= 1 2

.PHONY: glue-ooc
glue-ooc:
	mkdir -p $(GLUE_BUILD)
	status=0; pids=""; \
	for seed in $(GLUE_OOC_SEEDS); do \
	  flow/ooc.sh bad_line_map_ooc 167 $(GLUE_BUILD)/ooc-seed$$seed $$seed -- \
	    rtl/top/bad_line_map.sv tests/glue/bad_line_map_ooc.sv > $(GLUE_BUILD)/ooc-seed$$seed.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(GLUE_OOC_SEEDS); do \
	  echo "seed $$seed:"; grep -E "Max frequency for clock" $(GLUE_BUILD)/ooc-seed$$seed/pnr.log | tail -n 2; \
	done; \
	exit $$status
