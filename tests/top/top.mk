# TOP-LEVEL TESTBENCH

TOP_TB_BUILD   ?= $(BUILD)/top-tb
TOP_TB_JOBS    ?= 6
TOP_CI_SLOTS   ?= 10                # top-level tests at a time in make top-test
TOP_COV_SLOTS  ?= 8                 # tests at a time in make top-coverage, each with its own .dat
TOP_TB_WALL_S  ?= 1500
TOP_TB_SOURCES := tests/top/top_tb_pkg.sv tests/top/host_agent.sv tests/top/top_scoreboard.sv tests/top/tb_top.sv
TOP_TB_INCLUDES := tests/top/host_protocol.svh $(wildcard tests/top/tests_*.svh)
TOP_TB_PRIMS   := $(sort $(wildcard sim/ecp5/*.sv)) \
                  $(sort $(wildcard rtl/engine/sim/*.sv))
TOP_TB_MODELS  := sim/camera_tx.sv sim/sdram_model.sv sim/rgmii_host.sv sim/qspi_flash.sv sim/mdio_phy.sv $(TOP_TB_PRIMS)
TOP_TB_RTL      = $(shell cat rtl/files.f)
# The C++ is compiled at -O1, because -Os took 22 minutes on the largest file.
# The largest, the first file of tb_top, holds the main initial block with
# every group's body inlined (25 MB). It took over 25 minutes alone at -O1,
# so it is compiled at -O0, without the -O1 precompiled header that gcc
# refuses at another level. The testbench processes in that file run slower
# for it. A command-line OPT_FAST yields only to an override.
TOP_TB_VFLAGS  := --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top -Itests/top \
                  --output-split 20000 --output-split-cfuncs 2000 \
                  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 '--eval=Vtb_top_tb_top__0.o: override OPT_FAST = -O0' \
                              '--eval=Vtb_top_tb_top__0.o: VK_PCH_I_FAST ='"

# Verilator names the split files, so a bench build fails, and drops its
# binary, when the file compiled at -O0 is no longer the largest.
top_tb_check_split = test "$$(ls -S $(1)/*.cpp | head -n 1)" = $(1)/Vtb_top_tb_top__0.cpp \
  || { echo "$(1): Vtb_top_tb_top__0.cpp, compiled at -O0, is not the largest file"; rm -f $(1)/tb_top; exit 1; }

# Tests that the CI runs, the longest first. The full-length ones are in top-full.
# Each group of tests_*.svh adds its own line.
TOP_CI_TESTS ?= top_r9_late_ack top_r10_short_region top_short top_r3_sync_crc top_r4_gap_clock_loss top_r4_midframe_relock \
                top_r5_zero_offset top_r8_lost_reset_response top_e_host_restart
TOP_CI_RESETS := top_r7_cut_load_sched top_first_cycle_global top_r7_sys_reset_loads top_r7_sys_reset_results \
                 top_global_reset top_first_cycle_results top_r7_rebuilt_end_record top_r7_cut_end_record \
                 top_r6_camera_a_reset top_r6_camera_b_reset top_r7_engine_reset top_first_cycle_sys \
                 top_first_cycle_camera_a top_first_cycle_camera_b top_first_cycle_sys_camera \
                 top_first_cycle_tile_return
TOP_CI_REVIEW := top_a_unplugged_camera top_r4_lost_last_line top_a_half_without_sof top_c_clock_loss_midline \
                 top_d_blanked_candidate top_bad_line_levels top_s7_claim_during_repeat
TOP_CI_RATES  := top_rate_short
TOP_CI_BOOT   := top_flash_update_host top_b_trial_mark_boots top_r12_failed_upgrade top_r11_boot_golden
TOP_CI_PHY    := top_phy_management
TOP_CI_REGS   := top_regs_fields
TOP_CI_CURVED := top_curved_engine_reset top_curved_closed_half top_curved_search top_curved_max_bow \
                 top_curved_tile_too_large
TOP_CI_GUARDS := top_guard_abort_trigger_n2 top_guard_camera_reset_twice top_guard_camera_reset_loss \
                 top_guard_abort_at_start top_guard_frame_size_write
TOP_CI_HOST   := top_host_repeat_order top_host_arp_icmp
TOP_CI_SIZE   := top_size_shadow top_size_in_flight top_size_restart_smaller top_size_restart_larger top_table_live
TOP_CI_FAIR   := top_fair_two top_fair_eight top_fair_channel_order top_result_stall
TOP_CI_SHEETS := top_seq_three_handoffs_abort top_seq_reuse_damaged top_seq_engine_reset_trigger \
                 top_seq_engine_reset_mid_record \
                 top_seq_waiting_reuse top_seq_bad_lines_handoff top_seq_abort_bound
TOP_FULL_SHEETS := top_seq_abort_bound_full
TOP_CI_CORNERS := top_half_deadline_margin top_bad_last_line top_bad_count_last_line top_camera_relock_phase \
                  top_bad_count_sys_reset top_camera_status_no_clock top_sdram_read_window top_icmp_echo_sizes \
                  top_bad_line_number top_line_above_height top_idle_after_width_drop top_held_bitmap_late_half \
                  top_drop_after_size_change
TOP_CI_UPGRADE_BOOT := top_upgrade_install top_upgrade_boot_confirmed top_upgrade_boot_timeout
TOP_CI_TESTS  += $(TOP_CI_RESETS) $(TOP_CI_REVIEW) $(TOP_CI_RATES) $(TOP_CI_BOOT) $(TOP_CI_PHY) $(TOP_CI_REGS) \
                 $(TOP_CI_CURVED) $(TOP_CI_GUARDS) $(TOP_CI_HOST)
TOP_CI_TESTS  += $(TOP_CI_SIZE)
TOP_CI_TESTS  += $(TOP_CI_FAIR)
TOP_CI_TESTS  += $(TOP_CI_SHEETS)
TOP_CI_TESTS  += $(TOP_CI_CORNERS)

.PHONY: top-test top-boot-chain top-full top-rates top-coverage top-xprop top-lint top-full-curved top-rates-curved top-phy-power-up

# Vectors of the curved tests, written by tb-vectors with the others.
TB_SCENARIOS += curved curved_repeat curved_bow curved_closed curved_tall
TB_SCENARIOS += size_shadow size_down size_up
TB_SCENARIOS += fair_two fair_eight result_stall
TB_SCENARIOS += seq_tiles seq_handoffs seq_lines seq_reuse seq_bound
TB_SCENARIOS += bad_last margin bad_count bad_count_reset bad_number above_height width_drop late_half size_drop

# GOLDEN IMAGE BENCH
# The golden image in every board's flash is the release 1.0 build, so the
# boot tests run the tree's bench on the RTL of that commit, exported from
# git into the build folder. The other CI tests run on the upgrade image.
TOP_GOLDEN_COMMIT ?= f7bffcd
TOP_GOLDEN_BUILD  ?= $(BUILD)/top-tb-golden
TOP_GOLDEN_SLOTS  ?= 2
TOP_GOLDEN_RTL     = $(addprefix $(TOP_GOLDEN_BUILD)/,$(shell cat $(TOP_GOLDEN_BUILD)/rtl/files.f 2>/dev/null))
TOP_GOLDEN_PRIMS   = $(sort $(wildcard sim/ecp5/*.sv)) $(sort $(wildcard $(TOP_GOLDEN_BUILD)/rtl/engine/sim/*.sv))
TOP_CI_GOLDEN     := $(filter $(TOP_CI_BOOT),$(TOP_CI_TESTS))
TOP_CI_UPGRADE    := $(filter-out $(TOP_CI_BOOT),$(TOP_CI_TESTS))

$(TOP_GOLDEN_BUILD)/obj/tb_top: $(TOP_TB_SOURCES) $(TOP_TB_INCLUDES) $(TOP_TB_MODELS)
	git rev-parse -q --verify "$(TOP_GOLDEN_COMMIT)^{commit}" > /dev/null \
	  || { echo "golden RTL: commit $(TOP_GOLDEN_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(TOP_GOLDEN_BUILD)/rtl $(TOP_GOLDEN_BUILD)/obj
	mkdir -p $(TOP_GOLDEN_BUILD)
	git archive $(TOP_GOLDEN_COMMIT) rtl | tar -x -C $(TOP_GOLDEN_BUILD)
	$(MAKE) --no-print-directory top-golden-bench

.PHONY: top-golden-bench
top-golden-bench:
	env -u MAKEFLAGS verilator $(TOP_TB_VFLAGS) -GIMAGE=0 +define+GOLDEN_RTL -Mdir $(TOP_GOLDEN_BUILD)/obj -o tb_top \
	  -j $(TOP_TB_JOBS) sim/camera_tx.sv sim/sdram_model.sv sim/rgmii_host.sv sim/qspi_flash.sv sim/mdio_phy.sv \
	  $(TOP_GOLDEN_PRIMS) $(TOP_GOLDEN_RTL) $(TOP_TB_SOURCES) > $(TOP_GOLDEN_BUILD)/build.log 2>&1 \
	  || { tail -n 40 $(TOP_GOLDEN_BUILD)/build.log; exit 1; }
	$(call top_tb_check_split,$(TOP_GOLDEN_BUILD)/obj)

# The testbench build heads the longest chain of the CI, so its compile jobs
# do not wait for the job slots of an outer make -j (MAKEFLAGS is dropped).
$(TOP_TB_BUILD)/obj/tb_top: $(TOP_TB_SOURCES) $(TOP_TB_INCLUDES) $(TOP_TB_MODELS) rtl/files.f $(TOP_TB_RTL)
	mkdir -p $(TOP_TB_BUILD)
	env -u MAKEFLAGS verilator $(TOP_TB_VFLAGS) -Mdir $(TOP_TB_BUILD)/obj -o tb_top -j $(TOP_TB_JOBS) \
	  $(TOP_TB_MODELS) $(TOP_TB_RTL) $(TOP_TB_SOURCES) > $(TOP_TB_BUILD)/build.log 2>&1 \
	  || { tail -n 40 $(TOP_TB_BUILD)/build.log; exit 1; }
	$(call top_tb_check_split,$(TOP_TB_BUILD)/obj)

# BOOT CHAIN
# The upgrade image boots and installs its successor on the tree's bench,
# saving the flash at chosen points of the install. A power cycle is then a
# run of the golden image bench that loads one saved flash, so the golden
# runs start after the upgrade runs have ended.
TOP_CI_GOLDEN_AFTER  := top_golden_after_install_good top_golden_after_install_bad_crc \
                        top_golden_after_cut_program top_golden_after_cut_header
TOP_BOOT_CHAIN_DIR   ?= $(TOP_TB_BUILD)/boot-chain
TOP_BOOT_CHAIN_SLOTS ?= 2

top-boot-chain: $(TOP_TB_BUILD)/obj/tb_top $(TOP_GOLDEN_BUILD)/obj/tb_top
	rm -rf $(TOP_BOOT_CHAIN_DIR)
	mkdir -p $(TOP_BOOT_CHAIN_DIR)/flash
	status=0; \
	BOOT_BENCH=$(TOP_TB_BUILD)/obj/tb_top BOOT_FLASH_DIR=$(TOP_BOOT_CHAIN_DIR)/flash \
	  tests/top/run_tests.sh tests/top/boot_chain_bench.sh $(TOP_BOOT_CHAIN_DIR)/logs $(MODEL_OUT)/tb \
	  $(TOP_BOOT_CHAIN_SLOTS) $(TOP_TB_WALL_S) $(TOP_CI_UPGRADE_BOOT) || status=1; \
	echo "golden image bench (RTL of $(TOP_GOLDEN_COMMIT)) on the saved flash:"; \
	BOOT_BENCH=$(TOP_GOLDEN_BUILD)/obj/tb_top BOOT_FLASH_DIR=$(TOP_BOOT_CHAIN_DIR)/flash \
	  tests/top/run_tests.sh tests/top/boot_chain_bench.sh $(TOP_BOOT_CHAIN_DIR)/logs $(MODEL_OUT)/tb \
	  $(TOP_BOOT_CHAIN_SLOTS) $(TOP_TB_WALL_S) $(TOP_CI_GOLDEN_AFTER) || status=1; \
	exit $$status

# The boot tests run on the golden image bench and the boot chain on both,
# beside the others.
top-test: tb-vectors $(TOP_TB_BUILD)/obj/tb_top $(TOP_GOLDEN_BUILD)/obj/tb_top
	status=0; \
	$(if $(TOP_CI_GOLDEN),tests/top/run_tests.sh $(TOP_GOLDEN_BUILD)/obj/tb_top $(TOP_GOLDEN_BUILD)/logs \
	  $(MODEL_OUT)/tb $(TOP_GOLDEN_SLOTS) $(TOP_TB_WALL_S) $(TOP_CI_GOLDEN) > $(TOP_GOLDEN_BUILD)/summary.txt 2>&1 & \
	  golden=$$!;) \
	$(MAKE) --no-print-directory top-boot-chain > $(TOP_TB_BUILD)/boot-chain.txt 2>&1 & chain=$$!; \
	$(if $(TOP_CI_UPGRADE),tests/top/run_tests.sh $(TOP_TB_BUILD)/obj/tb_top $(TOP_TB_BUILD)/logs $(MODEL_OUT)/tb \
	  $(TOP_CI_SLOTS) $(TOP_TB_WALL_S) $(TOP_CI_UPGRADE) || status=1;) \
	$(if $(TOP_CI_GOLDEN),wait $$golden || status=1; echo "golden image bench (RTL of $(TOP_GOLDEN_COMMIT)):"; \
	  cat $(TOP_GOLDEN_BUILD)/summary.txt;) \
	wait $$chain || status=1; echo "boot chain, upgrade image bench:"; cat $(TOP_TB_BUILD)/boot-chain.txt; \
	exit $$status

# One full-size sheet, both regions of r10 and the abort-to-end time at full size, outside CI.
# The full scenario is written here and not through tb-vectors, so that a
# release running top-full beside the CI tests has one writer per folder.
top-full: tb-vectors $(TOP_TB_BUILD)/obj/tb_top
	$(PYTHON) -m model.tbvec --scenario full --scenario seq_one_sided --out $(MODEL_OUT)/tb
	tests/top/run_tests.sh $(TOP_TB_BUILD)/obj/tb_top $(TOP_TB_BUILD)/logs-full $(MODEL_OUT)/tb \
	  3 36000 top_full top_r10_field_limit top_r10_region $(TOP_FULL_SHEETS)

# Full-length sheets pressed 20 ms apart (R1, R2), outside CI. Each test runs
# on one core, for 30 to 60 minutes.
TOP_RATE_TESTS ?= top_rate_one_sided top_rate_even top_r2_host_latency

top-rates: $(TOP_TB_BUILD)/obj/tb_top
	$(PYTHON) -m model.tbvec --scenario rate_even --scenario rate_one_sided --out $(MODEL_OUT)/tb
	tests/top/run_tests.sh $(TOP_TB_BUILD)/obj/tb_top $(TOP_TB_BUILD)/logs-rates $(MODEL_OUT)/tb \
	  3 36000 $(TOP_RATE_TESTS)

# The same runs with the largest allowed bow on every template, outside CI.
TOP_RATE_CURVED_TESTS ?= top_rate_one_sided_curved top_rate_even_curved top_r2_host_latency_curved

top-full-curved: $(TOP_TB_BUILD)/obj/tb_top
	$(PYTHON) -m model.tbvec --scenario full_curved --out $(MODEL_OUT)/tb
	tests/top/run_tests.sh $(TOP_TB_BUILD)/obj/tb_top $(TOP_TB_BUILD)/logs-full-curved $(MODEL_OUT)/tb \
	  1 36000 top_full_curved

top-rates-curved: $(TOP_TB_BUILD)/obj/tb_top
	$(PYTHON) -m model.tbvec --scenario rate_even_curved --scenario rate_one_sided_curved --out $(MODEL_OUT)/tb
	tests/top/run_tests.sh $(TOP_TB_BUILD)/obj/tb_top $(TOP_TB_BUILD)/logs-rates-curved $(MODEL_OUT)/tb \
	  3 36000 $(TOP_RATE_CURVED_TESTS)

# The PHY reset of 10 ms from power-up, outside CI.
top-phy-power-up: tb-vectors $(TOP_TB_BUILD)/obj/tb_top
	tests/top/run_tests.sh $(TOP_TB_BUILD)/obj/tb_top $(TOP_TB_BUILD)/logs-phy $(MODEL_OUT)/tb \
	  1 3600 top_phy_power_up

# Line coverage of the RTL over the CI tests, outside CI.
top-coverage: tb-vectors
	mkdir -p $(TOP_TB_BUILD)/cov
	verilator $(TOP_TB_VFLAGS) --coverage-line -Mdir $(TOP_TB_BUILD)/cov/obj -o tb_top -j $(TOP_TB_JOBS) \
	  $(TOP_TB_MODELS) $(TOP_TB_RTL) $(TOP_TB_SOURCES) > $(TOP_TB_BUILD)/cov/build.log 2>&1 \
	  || { tail -n 40 $(TOP_TB_BUILD)/cov/build.log; exit 1; }
	$(call top_tb_check_split,$(TOP_TB_BUILD)/cov/obj)
	rm -f $(TOP_TB_BUILD)/cov/*.dat $(TOP_TB_BUILD)/cov/*.log
	running=0; \
	for test in $(TOP_CI_UPGRADE) $(TOP_CI_UPGRADE_BOOT); do \
	  (cd $(TOP_TB_BUILD)/cov && timeout 1800 obj/tb_top +test=$$test +vectors=$(CURDIR)/$(MODEL_OUT)/tb \
	    +flash_save=flash- +verilator+coverage+file+$$test.dat > $$test.log 2>&1; \
	    grep -E "^(PASS|FAIL)" $$test.log || echo "no verdict: $$test") & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(TOP_COV_SLOTS) ]; then wait -n; running=$$((running - 1)); fi; \
	done; \
	wait
	verilator_coverage --write-info $(TOP_TB_BUILD)/cov/coverage.info $(TOP_TB_BUILD)/cov/*.dat
	$(PYTHON) tests/top/coverage_share.py $(TOP_TB_BUILD)/cov/coverage.info rtl 90

# Four-state run in Icarus: every output defined from configuration, DQ released until the first write.
# The elaboration log holds one note per part-select in an always_comb, so only its errors are shown.
top-xprop:
	mkdir -p $(TOP_TB_BUILD)/xprop
	iverilog -g2012 -o $(TOP_TB_BUILD)/xprop/tb_xprop -s tb_xprop \
	  $(TOP_TB_PRIMS) $(TOP_TB_RTL) tests/top/tb_xprop.sv > $(TOP_TB_BUILD)/xprop/build.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(TOP_TB_BUILD)/xprop/build.log | tail -n 40; exit 1; }
	timeout 600 vvp -n $(TOP_TB_BUILD)/xprop/tb_xprop > $(TOP_TB_BUILD)/xprop/run.log 2>&1; \
	  cat $(TOP_TB_BUILD)/xprop/run.log
	grep -q "^PASS: top_xprop_reset$$" $(TOP_TB_BUILD)/xprop/run.log

# Verilator -Wall on the testbench's own files, with the models and RTL as libraries.
top-lint:
	verilator --lint-only -Wall --timing --top-module tb_top -Itests/top tests/top/lint.vlt \
	  $(TOP_TB_MODELS) $(TOP_TB_RTL) $(TOP_TB_SOURCES)
