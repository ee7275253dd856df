# MODEL TARGETS

PYTHON ?= python3
MODEL_OUT ?= build/model
MODEL_JOBS ?= 12
ACCURACY_SHEETS ?= 10
TB_SCENARIOS ?= short r3 r10 r10_short edge bad_pairs rebuilt silent

.PHONY: accuracy tb-vectors

# Both runs go ahead when the first fails, and the target fails if either did.
accuracy:
	@status=0; \
	$(PYTHON) -m model.accuracy --sheets $(ACCURACY_SHEETS) --jobs $(MODEL_JOBS) --out $(MODEL_OUT)/accuracy || status=1; \
	$(PYTHON) -m model.accuracy --settings tests/cases/sheets/curved.json --sheets $(ACCURACY_SHEETS) \
	  --jobs $(MODEL_JOBS) --out $(MODEL_OUT)/accuracy-curved || status=1; \
	exit $$status

# full is left out of the default because its camera files are 1.6 Mbyte a half
# The release makes these scenarios once before its parts run side by side,
# and TB_VECTORS_READY=1 then only checks that they are there.
tb-vectors:
ifeq ($(TB_VECTORS_READY),1)
	@for scenario in $(TB_SCENARIOS); do \
	  [ -d $(MODEL_OUT)/tb/$$scenario ] || { echo "no vectors of $$scenario in $(MODEL_OUT)/tb" >&2; exit 1; }; \
	done
else
	$(PYTHON) -m model.tbvec $(addprefix --scenario ,$(TB_SCENARIOS)) --out $(MODEL_OUT)/tb
endif
