# Model checking of the bank protocol (rumur, outside CI)

MODEL_BUILD ?= build/model

.PHONY: model
model:
	sh model/murphi/check.sh $(MODEL_BUILD)
