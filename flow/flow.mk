RTL_FILES  := $(shell cat rtl/files.f)
SIM_PRIMS  := $(sort $(wildcard sim/ecp5/*.sv)) rtl/engine/sim/mult18x18d_model.sv
LPF        := constraints/flufftail.lpf
CELLS_BB    = $(shell yosys-config --datdir)/ecp5/cells_bb.v

# IMAGE
# The golden image boots at power-up and is packed with the upgrade slot as
# its boot address. The upgrade image is packed with boot address 0, so a
# reconfiguration from it loads the golden image again. From release 2.0 the
# tree builds the upgrade image, and the golden image in the boards' flash is
# the release 1.0 build of GOLDEN_COMMIT (target golden). IMAGE=golden builds
# the tree in golden mode, which is never shipped.
IMAGE      ?= upgrade
ifeq ($(IMAGE),golden)
IMAGE_BIT    := 0
IMAGE_SUFFIX :=
BOOT_ADDRESS := 0x800000
else ifeq ($(IMAGE),upgrade)
IMAGE_BIT    := 1
IMAGE_SUFFIX := -upgrade
BOOT_ADDRESS := 0x000000
else
$(error IMAGE must be golden or upgrade, not $(IMAGE))
endif
SYNTH_DIR  := $(BUILD)/synth$(IMAGE_SUFFIX)
PNR_DIR    := $(BUILD)/pnr$(IMAGE_SUFFIX)
SEED       ?= 2
PNR_FLAGS  ?=
PROFILE_MARGIN ?= 1.0

.PHONY: lint synth pack pnr lpf-check io-check path-profile floorplan-check

# LINT
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module flufftail_top \
	  rtl/lint.vlt $(SIM_PRIMS) $(RTL_FILES)

lpf-check:
	$(PYTHON) scripts/check_lpf.py $(LPF)

# SYNTHESIS
$(SYNTH_DIR)/flufftail.json: $(RTL_FILES) rtl/files.f
	mkdir -p $(SYNTH_DIR)
	$(PYTHON) flow/stage.py synth$(IMAGE_SUFFIX) --in $(RTL_FILES) rtl/files.f flow/flow.mk --out $@ -- \
	  yosys -q -l $(SYNTH_DIR)/synth.log -p "read_slang -v $(CELLS_BB) $(RTL_FILES) --top flufftail_top -G IMAGE=$(IMAGE_BIT); \
	  synth_ecp5 -top flufftail_top -nowidelut -json $@; tee -q -o $(SYNTH_DIR)/stat.txt stat"

synth: $(SYNTH_DIR)/flufftail.json

# PACK
pack: $(SYNTH_DIR)/flufftail.json lpf-check
	mkdir -p $(PNR_DIR)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --lpf $(LPF) \
	  --pack-only --log $(PNR_DIR)/pack.log -q
	grep -E "Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO):" $(PNR_DIR)/pack.log

# PLACE AND ROUTE
$(PNR_DIR)/seed$(SEED)/flufftail.config: $(SYNTH_DIR)/flufftail.json $(LPF) flow/floorplan.py
	mkdir -p $(PNR_DIR)/seed$(SEED)
	FLOORPLAN_REPORT=$(PNR_DIR)/seed$(SEED)/floorplan.json \
	$(PYTHON) flow/stage.py pnr$(IMAGE_SUFFIX)-seed$(SEED) --in $^ flow/flow.mk --out $@ -- \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --lpf $(LPF) --pre-place flow/floorplan.py \
	  --placer static --seed $(SEED) $(PNR_FLAGS) --textcfg $@ --detailed-timing-report --report $(PNR_DIR)/seed$(SEED)/report.json \
	  --write $(PNR_DIR)/seed$(SEED)/routed.json --log $(PNR_DIR)/seed$(SEED)/pnr.log -q

# Every clock and hold must be met before a bitstream is written, also when
# PNR_FLAGS let nextpnr finish a failing run for its reports.
$(PNR_DIR)/seed$(SEED)/timing.md: $(PNR_DIR)/seed$(SEED)/flufftail.config scripts/timing_report.py
	$(PYTHON) scripts/timing_report.py --title "Seed $(SEED)" --out $@.new \
	  --run $(SEED) $(PNR_DIR)/seed$(SEED)/pnr.log $(PNR_DIR)/seed$(SEED)/report.json; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

$(PNR_DIR)/seed$(SEED)/flufftail.bit: $(PNR_DIR)/seed$(SEED)/flufftail.config $(PNR_DIR)/seed$(SEED)/timing.md
	ecppack --compress --bootaddr $(BOOT_ADDRESS) $< $@
	$(PYTHON) scripts/image_record.py $@ --image $(IMAGE) --seed $(SEED) --out $@.md

pnr: $(PNR_DIR)/seed$(SEED)/flufftail.bit

# PATH PROFILE
# Every failing endpoint of the routed image, grouped by unit, from the
# routed delay of each arc. Works on a run that missed its clocks too.
$(PNR_DIR)/seed$(SEED)/arcs.json: $(PNR_DIR)/seed$(SEED)/flufftail.config flow/arc_delays.py
	ARC_DELAYS_OUT=$@ nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	  --json $(PNR_DIR)/seed$(SEED)/routed.json --lpf $(LPF) --run flow/arc_delays.py -q

# A failing profile is kept as paths.md.new, so a later make runs it again.
$(PNR_DIR)/seed$(SEED)/paths.md: $(PNR_DIR)/seed$(SEED)/arcs.json scripts/path_profile.py
	$(PYTHON) scripts/path_profile.py $(PNR_DIR)/seed$(SEED)/routed.json $(PNR_DIR)/seed$(SEED)/report.json $< \
	  --clock sys_clk --clock engine_clk --margin $(PROFILE_MARGIN) --out $@.new; \
	  status=$$?; [ $$status -eq 0 ] && mv $@.new $@; exit $$status

path-profile: $(PNR_DIR)/seed$(SEED)/paths.md

# I/O CELLS
# The routed image against the I/O timing note: every pin's I/O register,
# its clock, the fixed input delays and the SDRAM pad clock phase.
io-check: $(PNR_DIR)/seed$(SEED)/flufftail.config
	$(PYTHON) scripts/check_io.py $(PNR_DIR)/seed$(SEED)/routed.json

# FLOORPLAN
# Every engine's block RAMs and multipliers in its region, and the room left
# in each region (doc/floorplan.rst).
floorplan-check: $(PNR_DIR)/seed$(SEED)/flufftail.config
	$(PYTHON) flow/floorplan.py $(PNR_DIR)/seed$(SEED)/routed.json $(PNR_DIR)/seed$(SEED)/floorplan.json

# GOLDEN IMAGE
# The release 1.0 golden image is rebuilt from its own commit with that
# commit's flow, never from the tree, and its bitstream hash is compared with
# the hash of an earlier build of the same commit and tools.
GOLDEN_COMMIT ?= f7bffcd
GOLDEN_SEED   ?= 3
GOLDEN_SHA256 ?= d15f624993becae654f4cbf756f7f1b1179720fe0ab88a6da0910b4437c89e45
GOLDEN_DIR    := $(abspath $(BUILD))/golden-$(GOLDEN_COMMIT)

.PHONY: golden

$(GOLDEN_DIR)/src/Makefile:
	git cat-file -e $(GOLDEN_COMMIT)^{commit} || { echo "commit $(GOLDEN_COMMIT) is not in this checkout's history" >&2; exit 1; }
	rm -rf $(GOLDEN_DIR)/src; mkdir -p $(GOLDEN_DIR)/src
	git archive $(GOLDEN_COMMIT) | tar -x -C $(GOLDEN_DIR)/src

golden: $(GOLDEN_DIR)/src/Makefile
	$(MAKE) -C $(GOLDEN_DIR)/src --no-print-directory pnr SEED=$(GOLDEN_SEED) BUILD=$(GOLDEN_DIR)/build
	$(PYTHON) scripts/image_record.py $(GOLDEN_DIR)/build/pnr/seed$(GOLDEN_SEED)/flufftail.bit --image golden \
	  --seed $(GOLDEN_SEED) --commit $(GOLDEN_COMMIT) --expect $(GOLDEN_SHA256) --out $(GOLDEN_DIR)/golden.md

# The upgrade keeps the golden commit's pins, constraints, ports and PLL
# settings. The CI compares the constraint files, the release the netlists too.
.PHONY: unchanged-constraints unchanged-check

unchanged-constraints:
	$(PYTHON) scripts/check_unchanged.py --commit $(GOLDEN_COMMIT)

unchanged-check: golden
	$(PYTHON) scripts/check_unchanged.py --commit $(GOLDEN_COMMIT) \
	  --golden-netlist $(GOLDEN_DIR)/build/synth/flufftail.json --netlist $(SYNTH_DIR)/flufftail.json
