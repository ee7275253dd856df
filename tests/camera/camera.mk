CAMERA_BUILD := $(BUILD)/camera
CAMERA_CASES := $(CAMERA_BUILD)/cases
CAMERA_SIM   := $(CAMERA_BUILD)/obj/tb_camera
CAMERA_SOURCES := rtl/common/fg_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
  $(wildcard rtl/camera/*.sv) $(wildcard sim/ecp5/*.sv) sim/camera_tx.sv tests/camera/tb_camera.sv

# Each run is scenario and plusargs; offsets and skews cover every bit offset of both lanes
CAMERA_RUNS := \
  errors:+scenario=stream,+case=$(CAMERA_CASES)/errors.hex,+expect=$(CAMERA_CASES)/errors.expect \
  lead0:+scenario=stream,+case=$(CAMERA_CASES)/clean.hex,+expect=$(CAMERA_CASES)/clean.expect,+lead=0 \
  lead1:+scenario=stream,+case=$(CAMERA_CASES)/clean.hex,+expect=$(CAMERA_CASES)/clean.expect,+lead=1 \
  lead2:+scenario=stream,+case=$(CAMERA_CASES)/clean.hex,+expect=$(CAMERA_CASES)/clean.expect,+lead=2 \
  lead3:+scenario=stream,+case=$(CAMERA_CASES)/clean.hex,+expect=$(CAMERA_CASES)/clean.expect,+lead=3 \
  skew_lane1_late3:+scenario=stream,+case=$(CAMERA_CASES)/clean.hex,+expect=$(CAMERA_CASES)/clean.expect,+skew1=3.0 \
  skew_lane0_late3:+scenario=stream,+case=$(CAMERA_CASES)/clean.hex,+expect=$(CAMERA_CASES)/clean.expect,+skew0=3.0,+lead=1 \
  skew_fraction:+scenario=stream,+case=$(CAMERA_CASES)/clean.hex,+expect=$(CAMERA_CASES)/clean.expect,+skew0=0.35,+skew1=2.8,+lead=2 \
  skew_half:+scenario=stream,+case=$(CAMERA_CASES)/clean.hex,+expect=$(CAMERA_CASES)/clean.expect,+skew0=1.5,+skew1=0.5,+lead=3 \
  loss_0ppm:+scenario=clockloss \
  loss_50ppm_drift:+scenario=clockloss,+ppm=50,+drift=20,+ctrl_ppm=-30 \
  loss_100ppm_drift:+scenario=clockloss,+ppm=-100,+drift=30,+ctrl_ppm=50 \
  relock:+scenario=relock,+ppm=100 \
  phase_stop:+scenario=phase_stop,+jitter=0.5 \
  phase_unlocked:+scenario=phase_unlocked,+jitter=0.5 \
  fifo_reset_link:+scenario=fifo_reset_link \
  fifo_reset_sys:+scenario=fifo_reset_sys \
  fifo_reset_ctrl:+scenario=fifo_reset_ctrl \
  overflow:+scenario=overflow \
  width_drop_idle:+scenario=drop_idle,+drop=width \
  room_drop_idle:+scenario=drop_idle,+drop=room \
  width_drop_noise:+scenario=drop_noise,+drop=width \
  room_drop_noise:+scenario=drop_noise,+drop=room

.PHONY: camera-test camera-build

$(CAMERA_SIM): $(CAMERA_SOURCES)
	@mkdir -p $(CAMERA_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
	  --Mdir $(CAMERA_BUILD)/obj --top-module tb_camera -o tb_camera $(CAMERA_SOURCES) > $(CAMERA_BUILD)/build.log 2>&1 \
	  || { tail -20 $(CAMERA_BUILD)/build.log; exit 1; }

# Icarus elaborates the link and the cell models; the testbench itself is Verilator only
CAMERA_ICARUS := $(CAMERA_BUILD)/cam_link.vvp
$(CAMERA_ICARUS): $(filter-out tests/% sim/camera_tx.sv,$(CAMERA_SOURCES))
	@mkdir -p $(CAMERA_BUILD)
	iverilog -g2012 -s cam_link -o $@ $(filter sim/ecp5/%,$^) $(filter-out sim/ecp5/%,$^) \
	  > $(CAMERA_BUILD)/icarus.log 2>&1 || { tail -20 $(CAMERA_BUILD)/icarus.log; exit 1; }

camera-build: $(CAMERA_SIM) $(CAMERA_ICARUS)

# A run passes only if it prints its PASS line; a crash, time-out or missing line fails
camera-test: $(CAMERA_SIM) $(CAMERA_ICARUS) tests/camera/make_cases.py
	@$(PYTHON) tests/camera/make_cases.py $(CAMERA_CASES)
	@pass=0; fail=0; \
	for run in $(CAMERA_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  if timeout 300 $(CAMERA_SIM) $$args > $(CAMERA_BUILD)/$$name.log 2>&1 && \
	     grep -q "^PASS " $(CAMERA_BUILD)/$$name.log; then \
	    pass=$$((pass + 1)); echo "PASS camera $$name"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL camera $$name (see $(CAMERA_BUILD)/$$name.log)"; \
	  fi; \
	done; \
	echo "camera-test: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
