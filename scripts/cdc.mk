CDC_DIR      := $(BUILD)/cdc
CDC_NETLIST  ?= $(SYNTH_DIR)/flufftail.json
CDC_REPORT   ?=
CDC_OPTIONS  := --clocks doc/clocks.rst --waivers constraints/cdc_waivers.txt \
                --clock-name 'word_clk[0]=cam0_word_clk' --clock-name 'word_clk[1]=cam1_word_clk' \
                --clock-name eth_rxc=eth_rx_clk --async-input press_trigger --async-input eth_int_n
TIMING_SEEDS ?= 1 2 3 4
TIMING_OUT   ?= $(CDC_DIR)/timing.md

.PHONY: cdc-check cdc-doc timing-report

# CLOCK CROSSINGS
# Set CDC_REPORT to a nextpnr report written with --detailed-timing-report to
# check the routed bounds as well. CDC_NETLIST must then be the netlist that
# was routed, since the report names its cells.
cdc-check: $(CDC_NETLIST)
	mkdir -p $(CDC_DIR)
	$(PYTHON) scripts/check_cdc.py $(CDC_NETLIST) $(CDC_OPTIONS) \
	  $(if $(CDC_REPORT),--report $(CDC_REPORT)) > $(CDC_DIR)/cdc.txt; \
	  status=$$?; cat $(CDC_DIR)/cdc.txt; exit $$status

# The table is written even when crossings fail, so only a run that could not
# read its inputs (status 2) stops the target.
cdc-doc: $(CDC_NETLIST)
	$(PYTHON) scripts/check_cdc.py $(CDC_NETLIST) $(CDC_OPTIONS) \
	  $(if $(CDC_REPORT),--report $(CDC_REPORT)) $(if $(CDC_NOTE),--note "$(CDC_NOTE)") --rst doc/cdc.rst; [ $$? -le 1 ]

# TIMING SUMMARY
# TIMING_RULE=first-and-one passes when the first seed (the committed one) and
# at least one other meet every clock and hold; the default needs every seed.
TIMING_RULE ?= all
timing-report:
	mkdir -p $(CDC_DIR)
	$(PYTHON) scripts/timing_report.py --rule $(TIMING_RULE) --out $(TIMING_OUT) \
	  $(foreach s,$(TIMING_SEEDS),--run $(s) $(PNR_DIR)/seed$(s)/pnr.log $(PNR_DIR)/seed$(s)/report.json)
	cat $(TIMING_OUT)
