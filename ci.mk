# CONTINUOUS INTEGRATION
# Function checks at both levels, the model, the bank through placement with its own stops, signoff --early on
# both levels, and the floorplan check. Each signoff run has its own folder, because a run empties it.
CI_OUT := build/ci
CI_JOBS ?= 6

.PHONY: ci ci-units ci-benches ci-function-top ci-function-bank ci-model ci-early-bank ci-early-top ci-floorplan ci-fails

ci: ci-model ci-units ci-benches ci-function-top ci-function-bank ci-early-bank ci-early-top ci-floorplan ci-fails
	@echo "ci: 10 passed, 0 failed"

ci-model:
	python3 model/check_model.py

ci-units:
	$(MAKE) -C tests/bank sim
	$(MAKE) -C tests/top sim

# Every top run again, with the round-trip and ring-chain testbenches that only this script builds.
ci-benches:
	bash tests/bench/run.sh

ci-function-top:
	signoff run signoff/pce_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/pce_top_function

ci-function-bank:
	signoff run signoff/pce_bank.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/pce_bank_function

ci-early-bank: $(BANK)/5_place.odb
	signoff run signoff/pce_bank.toml --early $(BANK)/5_place.odb -j $(CI_JOBS) --out $(CI_OUT)/pce_bank_early

# The top is synthesized on its own here, before any bank view exists, and judged on that netlist.
CI_TOP := $(CI_OUT)/pce_top_synth
ci-early-top:
	@mkdir -p $(CI_TOP)/reports $(CI_TOP)/logs
	env $(TOP_SETTINGS) BUILD_DIR=$(CI_TOP) BANK_DIR=$(CI_OUT)/no_bank_views RTL_FILES="$(TOP_RTL)" \
	  $(YOSYS) -l $(CI_TOP)/logs/synth.log -c flow/synth.tcl > /dev/null || (tail -30 $(CI_TOP)/logs/synth.log; exit 1)
	signoff run signoff/pce_top.toml --early $(CI_TOP)/1_synth.v -j $(CI_JOBS) --out $(CI_OUT)/pce_top_early

# The floorplan check runs on the bank after the chains are stitched, so that it judges them too.
ci-floorplan: $(BANK)/6_1_scan_chains.odb
	$(call run_openroad,$(BANK),$(BANK_SETTINGS) CHECK_DB=$(BANK)/6_1_scan_chains.odb,flow/check_floorplan.tcl)
	@cat $(BANK)/reports/check_floorplan.txt

ci-fails: check-floorplan-fails check-place-fails fourstate fourstate-fails
