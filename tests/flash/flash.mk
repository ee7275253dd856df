FLASH_BUILD ?= build/flash
FLASH_OOC_SEEDS ?= 1 2
FLASH_OOC_MHZ ?= 67
FLASH_RTL := rtl/common/sync_bits.sv rtl/common/pulse_sync.sv rtl/flash/qspi_master.sv \
             rtl/flash/boot_watchdog.sv rtl/flash/flash_unit.sv

.PHONY: flash-test flash-ooc

flash-test:
	tests/flash/run_tests.sh $(FLASH_BUILD)/test

# Out-of-context place and route of flash_unit at 67 MHz (ctrl_clk plus a
# third). ooc.sh takes one frequency, so clk25 is held to 67 MHz as well.
flash-ooc:
	mkdir -p $(FLASH_BUILD)
	status=0; pids=""; \
	for seed in $(FLASH_OOC_SEEDS); do \
	  flow/ooc.sh flash_unit $(FLASH_OOC_MHZ) $(FLASH_BUILD)/ooc-seed$$seed $$seed -- $(FLASH_RTL) \
	    > $(FLASH_BUILD)/ooc-seed$$seed.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(FLASH_OOC_SEEDS); do \
	  grep 'Max frequency' $(FLASH_BUILD)/ooc-seed$$seed/pnr.log | sed "s/^Info: */seed $$seed: /"; \
	  ! grep 'Max frequency' $(FLASH_BUILD)/ooc-seed$$seed/pnr.log | grep -q FAIL || status=1; \
	  grep -q 'Max frequency' $(FLASH_BUILD)/ooc-seed$$seed/pnr.log || status=1; \
	done; \
	exit $$status
