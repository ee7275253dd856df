GLUE_BUILD ?= $(BUILD)/glue

.PHONY: glue-test

glue-test:
	mkdir -p $(GLUE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_bad_line_map \
	  -Mdir $(GLUE_BUILD)/bad_line_map -o tb rtl/top/bad_line_map.sv tests/glue/tb_bad_line_map.sv > $(GLUE_BUILD)/bad_line_map.log 2>&1
	$(GLUE_BUILD)/bad_line_map/tb | tee $(GLUE_BUILD)/bad_line_map.out
	grep -q "^1 passed, 0 failed" $(GLUE_BUILD)/bad_line_map.out
