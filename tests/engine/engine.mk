ENGINE_BUILD ?= build/engine
ENGINE_RTL   ?= rtl/engine
ENGINE_OOC_SEEDS ?= 1 2 3

.PHONY: engine-test engine-ooc

engine-test:
	tests/engine/run_tests.sh $(ENGINE_BUILD) $(ENGINE_RTL)

# Out-of-context timing at 150 MHz, one place and route per seed, side by side.
engine-ooc:
	for seed in $(ENGINE_OOC_SEEDS); do \
	  flow/ooc.sh warp_engine 150 $(ENGINE_BUILD)/ooc-seed$$seed $$seed -- \
	    rtl/common/fg_pkg.sv $(ENGINE_RTL)/*.sv > $(ENGINE_BUILD)/ooc-seed$$seed.out 2>&1 & \
	done; wait
	grep -H "Max frequency" $(ENGINE_BUILD)/ooc-seed*/pnr.log | sed 's/:Info:/:/' 
