GLUE_BUILD ?= $(BUILD)/glue

.PHONY: glue-test

glue-test:
	mkdir -p $(GLUE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_bad_line_map \
	  -Mdir $(GLUE_BUILD)/bad_line_map -o tb rtl/top/bad_line_map.sv tests/glue/tb_bad_line_map.sv > $(GLUE_BUILD)/bad_line_map.log 2>&1
	$(GLUE_BUILD)/bad_line_map/tb | tee $(GLUE_BUILD)/bad_line_map.out
	grep -q "^1 passed, 0 failed" $(GLUE_BUILD)/bad_line_map.out
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_value_snapshot \
	  -Mdir $(GLUE_BUILD)/value_snapshot -o tb rtl/common/sync_bits.sv rtl/top/value_snapshot.sv \
	  tests/glue/tb_value_snapshot.sv > $(GLUE_BUILD)/value_snapshot.log 2>&1
	$(GLUE_BUILD)/value_snapshot/tb | tee $(GLUE_BUILD)/value_snapshot.out
	grep -q "^1 passed, 0 failed" $(GLUE_BUILD)/value_snapshot.out

# Out-of-context place and route of the bad-line map, one run per seed. The
# map has two clocks and ooc.sh takes one frequency, so both are routed at
# 167 MHz and each routed figure is then held to its own target, sys_clk
# 167 MHz and engine_clk 150 MHz.
GLUE_OOC_SEEDS ?= 1 2

.PHONY: glue-ooc
glue-ooc:
	mkdir -p $(GLUE_BUILD)
	pids=""; \
	for seed in $(GLUE_OOC_SEEDS); do \
	  flow/ooc.sh bad_line_map_ooc 167 $(GLUE_BUILD)/ooc-seed$$seed $$seed -- \
	    rtl/top/bad_line_map.sv tests/glue/bad_line_map_ooc.sv > $(GLUE_BUILD)/ooc-seed$$seed.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	status=0; \
	for seed in $(GLUE_OOC_SEEDS); do \
	  routed=$$(sed -n '/Routing complete/,$$p' $(GLUE_BUILD)/ooc-seed$$seed/pnr.log 2>/dev/null | grep "Max frequency for clock"); \
	  echo "seed $$seed:"; echo "$$routed"; \
	  echo "$$routed" | awk '{ v = $$0; sub(/.*'"'"': */, "", v); split(v, f, " ") } \
	    /sys_clk/ { s = f[1] } /engine_clk/ { e = f[1] } \
	    END { exit !(s != "" && e != "" && s + 0 >= 167 && e + 0 >= 150) }' || status=1; \
	done; \
	exit $$status
