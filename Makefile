PYTHON ?= /usr/bin/python3
BUILD  ?= build
TMPDIR := /tmp
export PYTHON BUILD TMPDIR

.PHONY: test lint pytest unit-tests top-test synth pack pnr accuracy model ooc release mutants \
        release-inputs release-packages

# CI ENTRY
# The parts write to separate folders, so they run side by side under make -j.
# The longest come first, so that they start before the job slots fill.
test: top-test mutants synth pack unit-tests top-xprop pytest lint top-lint unchanged-constraints

-include model/model.mk
-include model/murphi/model.mk
-include tests/engine/engine.mk
-include tests/sched/sched.mk
-include tests/camera/camera.mk
-include tests/pyramid/pyramid.mk
-include tests/sdram/sdram.mk
-include tests/tiles/tiles.mk
-include tests/eth/eth.mk
-include tests/top/top.mk
-include tests/glue/glue.mk
-include tests/flash/flash.mk
-include flow/flow.mk
-include scripts/cdc.mk
-include tests/netlist/netlist.mk

pytest:
	$(PYTHON) -m pytest -q tests/python tests/test_check_lpf.py tests/test_check_cdc.py tests/test_timing_report.py tests/test_check_io.py tests/test_path_profile.py tests/test_release_summary.py \
	  tests/test_image_record.py tests/test_check_unchanged.py

unit-tests: eth-test flash-test sched-test tiles-test fifo-formal sdram-test camera-test engine-test pyramid-test glue-test

# PLANTED FAULTS
mutants:
	$(PYTHON) scripts/mutate.py run

# OUT OF CONTEXT
ooc: engine-ooc sched-ooc eth-ooc flash-ooc pyramid-ooc sdram-ooc tiles-ooc glue-ooc

# RELEASE
# Every result of runs/ again from committed files, outside CI and for hours.
# The packages come first, by the same script as the CI's. The inputs that
# several parts share (the CI test vectors, the top-level bench, the upgrade
# image's netlist) are made next, so no two parts write one file. The
# full-size vectors are written by the one part that reads them. The full
# sheet and the rate runs run twice, with K = 0 and with the largest allowed
# bow on every template (top-full-curved, top-rates-curved). Then the
# parts run side by side, each into its own log with its status and wall
# time, and the checks on the routed committed seed follow. A failing part
# does not stop the others, and the target fails at the end. The seeds are
# those of the upgrade image, the committed one first (flow/flow.mk). The
# golden image is the release 1.0 build of its own commit (target golden).
# The upgrade image commits seed 2 (record *Release 2.4*): on this netlist
# seed 3's placement does not finish routing, and seed 2 has the largest
# margins of the seeds that route. Seed 5 is the fourth seed reported.
RELEASE_SEEDS ?= 2 1 4 5
RELEASE_JOBS  ?= 12
RELEASE_DIR   ?= $(BUILD)/release
RELEASE_SEED  := $(firstword $(RELEASE_SEEDS))
RELEASE_PARTS := top-full top-rates-curved top-rates top-coverage top-full-curved \
                 $(addprefix pnr-seed,$(RELEASE_SEEDS)) golden test ooc top-netlist netlist-prims netlist-faults \
                 accuracy model top-phy-power-up
RELEASE_CHECKS := timing-report cdc-check io-check path-profile floorplan-check unchanged-check

pnr-seed%: $(SYNTH_DIR)/flufftail.json
	$(MAKE) --no-print-directory pnr SEED=$*

release-packages:
	bash scripts/install_packages.sh

release-inputs:
	$(MAKE) --no-print-directory tb-vectors
	$(MAKE) --no-print-directory $(TOP_TB_BUILD)/obj/tb_top & bench=$$!; \
	$(MAKE) --no-print-directory synth; status=$$?; \
	wait $$bench || status=1; exit $$status

release-part-%:
	@mkdir -p $(RELEASE_DIR); start=$$(date +%s); \
	$(MAKE) --no-print-directory $* TB_VECTORS_READY=1 > $(RELEASE_DIR)/$*.log 2>&1; status=$$?; \
	echo "$* $$status $$(( $$(date +%s) - start ))" > $(RELEASE_DIR)/$*.status; \
	echo "release part $* ended with status $$status"; exit $$status

release-check-%:
	@mkdir -p $(RELEASE_DIR); start=$$(date +%s); \
	$(MAKE) --no-print-directory $* SEED=$(RELEASE_SEED) TIMING_SEEDS="$(RELEASE_SEEDS)" TIMING_RULE=first-and-one \
	  CDC_NETLIST=$(SYNTH_DIR)/flufftail.json CDC_REPORT=$(PNR_DIR)/seed$(RELEASE_SEED)/report.json \
	  > $(RELEASE_DIR)/$*.log 2>&1; status=$$?; \
	echo "$* $$status $$(( $$(date +%s) - start ))" > $(RELEASE_DIR)/$*.status; \
	echo "release check $* ended with status $$status"; exit $$status

release:
	rm -rf $(RELEASE_DIR); mkdir -p $(RELEASE_DIR)
	start=$$(date +%s); $(MAKE) --no-print-directory release-packages > $(RELEASE_DIR)/packages.log 2>&1; status=$$?; \
	  echo "packages $$status $$(( $$(date +%s) - start ))" > $(RELEASE_DIR)/packages.status; \
	  [ $$status -eq 0 ] || { tail -n 40 $(RELEASE_DIR)/packages.log; exit 1; }
	start=$$(date +%s); $(MAKE) --no-print-directory release-inputs > $(RELEASE_DIR)/inputs.log 2>&1; status=$$?; \
	  echo "inputs $$status $$(( $$(date +%s) - start ))" > $(RELEASE_DIR)/inputs.status; \
	  [ $$status -eq 0 ] || { tail -n 40 $(RELEASE_DIR)/inputs.log; exit 1; }
	status=0; \
	$(MAKE) --no-print-directory -k -j$(RELEASE_JOBS) $(addprefix release-part-,$(RELEASE_PARTS)) || status=1; \
	$(MAKE) --no-print-directory -k $(addprefix release-check-,$(RELEASE_CHECKS)) || status=1; \
	$(PYTHON) scripts/release_summary.py $(RELEASE_DIR) packages inputs $(RELEASE_PARTS) $(RELEASE_CHECKS) || status=1; \
	exit $$status
