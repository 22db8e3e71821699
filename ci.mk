# CONTINUOUS INTEGRATION
# Function checks at both levels, the model, the bank through placement with its own stops, signoff --early on
# both levels, and the floorplan check. Each signoff run has its own folder, because a run empties it.
CI_OUT := build/ci
CI_JOBS ?= 6

.PHONY: ci ci-function-top ci-function-bank ci-model ci-early-bank ci-early-top ci-floorplan ci-fails

ci: ci-model ci-function-top ci-function-bank ci-early-bank ci-early-top ci-floorplan ci-fails
	@echo "ci: every stage passed"

ci-model:
	python3 model/check_model.py

ci-function-top:
	signoff run signoff/pce_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/pce_top_function

ci-function-bank:
	signoff run signoff/pce_bank.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/pce_bank_function

ci-early-bank: $(BANK)/5_place.odb
	signoff run signoff/pce_bank.toml --early $(BANK)/5_place.odb -j $(CI_JOBS) --out $(CI_OUT)/pce_bank_early

ci-early-top: $(TOP)/1_synth.v
	signoff run signoff/pce_top.toml --early $(TOP)/1_synth.v -j $(CI_JOBS) --out $(CI_OUT)/pce_top_early

ci-floorplan: check-floorplan-bank

ci-fails: check-floorplan-fails check-place-fails fourstate fourstate-fails
