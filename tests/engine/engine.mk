ENGINE_BUILD ?= $(BUILD)/engine
ENGINE_RTL   ?= rtl/engine
ENGINE_OOC_SEEDS ?= 1 2 3
ENGINE_OOC_REGION ?= 1

.PHONY: engine-test engine-ooc

engine-test:
	tests/engine/run_tests.sh $(ENGINE_BUILD) $(ENGINE_RTL)
	sby -f -d $(ENGINE_BUILD)/curve tests/engine/curve.sby

# Out-of-context place and route at 150 MHz, one run per seed side by side. Any
# seed that misses 150 MHz or fails to route fails the target. The engine is
# fenced into one engine region of the floorplan unless ENGINE_OOC_REGION=0.
engine-ooc:
	mkdir -p $(ENGINE_BUILD)
	status=0; pids=""; \
	for seed in $(ENGINE_OOC_SEEDS); do \
	  OOC_PRE_PLACE=$(if $(filter 1,$(ENGINE_OOC_REGION)),tests/engine/ooc_region.py) flow/ooc.sh warp_engine 150 $(ENGINE_BUILD)/ooc-seed$$seed $$seed -- \
	    rtl/common/fg_pkg.sv $(ENGINE_RTL)/*.sv > $(ENGINE_BUILD)/ooc-seed$$seed.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(ENGINE_OOC_SEEDS); do \
	  echo "seed $$seed: $$(grep 'Max frequency' $(ENGINE_BUILD)/ooc-seed$$seed/pnr.log | tail -n 1 | sed 's/^.*clock //')"; \
	done; \
	exit $$status
