# MURPHI MODELS
.PHONY: murphi-model
model: murphi-model

murphi-model:
	MODEL_BUILD=$(abspath $(BUILD))/murphi bash model/murphi/run.sh
