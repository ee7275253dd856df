SDRAM_BUILD ?= build/sdram
SDRAM_OOC_SEEDS ?= 1 2

.PHONY: sdram-test sdram-ooc

sdram-test:
	tests/sdram/run_tests.sh $(SDRAM_BUILD)/test
