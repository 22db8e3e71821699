# OWN CHECKS
# Flat timing, the layout checks and the scan flush read the final views that signoff writes for each level. None of
# them builds a database, and each fails when its input is missing.
CHECKS := build/checks
SIGNOFF_BANK := build/signoff/pce_bank
SIGNOFF_TOP := build/signoff/pce_top
FINAL_BANK_DB ?= $(BANK)/6_final.odb
FINAL_TOP_DB ?= $(TOP)/6_final.odb
CHECK_THREADS := 2
STA := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: checks checks-fail fourstate fourstate-fails flat-timing flat-timing-fails check-layout check-layout-fails \
  check-clock-wires check-clock-wires-fails scan-flush scan-flush-fails

checks: fourstate flat-timing check-layout check-clock-wires scan-flush mutant-checks
checks-fail: fourstate-fails flat-timing-fails check-layout-fails check-clock-wires-fails scan-flush-fails \
  mutant-checks-fail

fourstate:
	tests/fourstate/run.sh

# The bench must fail on a copy whose issue counter has no reset.
fourstate-fails:
	@if tests/fourstate/run.sh --bad > /dev/null; then echo "four-state bench passed a copy without reset"; exit 1; fi
	@grep -q "result_valid is" build/fourstate/bad/sim.log

flat-timing:
	@mkdir -p $(CHECKS)
	@status=0; for run in SS:func SS:shift FF:func FF:shift; do \
	  corner=$${run%:*}; mode=$${run#*:}; \
	  env FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORT=$(CHECKS)/flat_timing_$${mode}_$$corner.txt \
	    TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v BANK_NETLIST=$(SIGNOFF_BANK)/layout/final.v \
	    TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$$corner.spef BANK_SPEF=$(SIGNOFF_BANK)/parasitics/$$corner.spef \
	    $(STA) flow/flat_timing.tcl > $(CHECKS)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|MISS)|^Error" $(CHECKS)/flat_timing_$${mode}_$$corner.log; \
	done; exit $$status

# Flat timing must fail when every second net of the bank's parasitics is left out.
flat-timing-fails:
	@mkdir -p $(CHECKS)
	@awk '/^\*D_NET/ {count++; skip = count % 2 == 0} !skip {print} /^\*END/ {skip = 0}' \
	  $(SIGNOFF_BANK)/parasitics/SS.spef > $(CHECKS)/bank_half.spef
	@if env FLAT_CORNER=SS FLAT_MODE=func FLAT_REPORT=$(CHECKS)/flat_timing_damaged.txt \
	    TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v BANK_NETLIST=$(SIGNOFF_BANK)/layout/final.v \
	    TOP_SPEF=$(SIGNOFF_TOP)/parasitics/SS.spef BANK_SPEF=$(CHECKS)/bank_half.spef \
	    $(STA) flow/flat_timing.tcl > $(CHECKS)/flat_timing_damaged.log 2>&1; then \
	  echo "flat_timing passed a bank without parasitics"; exit 1; \
	fi
	@grep "^MISS annotation" $(CHECKS)/flat_timing_damaged.txt

check-layout:
	@mkdir -p $(CHECKS)
	@status=0; for level in pce_bank pce_top; do for corner in SS TT FF; do for mode in func shift; do \
	  db=$(FINAL_BANK_DB); signoff_dir=$(SIGNOFF_BANK); [ $$level = pce_top ] && db=$(FINAL_TOP_DB) && signoff_dir=$(SIGNOFF_TOP); \
	  env DESIGN=$$level BANK_DIR=$(BANK) NUM_THREADS=$(CHECK_THREADS) CORNER=$$corner CHECK_STAGE=cts CHECK_DB=$$db \
	    CHECK_SDC=sdc/$$level.$$mode.sdc CHECK_SPEF=$$signoff_dir/parasitics/$$corner.spef \
	    CHECK_REPORT=$(CHECKS)/check_layout_$${level}_$${mode}_$$corner.txt \
	    $(CHECK_OPENROAD) flow/check_layout.tcl > $(CHECKS)/check_layout_$${level}_$${mode}_$$corner.log 2>&1 || status=1; \
	  tail -n 12 $(CHECKS)/check_layout_$${level}_$${mode}_$$corner.log | grep -E "^(PASS|MISS|INFO|N/A)|^Error|targets"; \
	done; done; done; exit $$status

# The layout check must fail on a placed bank whose cells are all turned to SLVT.
check-layout-fails:
	@mkdir -p $(CHECKS)
	@env CHECK_DB=$(BANK)/5_place.odb DAMAGED_DB=$(CHECKS)/slvt_damaged.odb \
	  $(CHECK_OPENROAD) tests/cases/check_layout_damage.tcl > $(CHECKS)/slvt_damage.log 2>&1
	@if env DESIGN=pce_bank NUM_THREADS=$(CHECK_THREADS) CORNER=SS CHECK_STAGE=place CHECK_DB=$(CHECKS)/slvt_damaged.odb \
	    CHECK_SDC=sdc/pce_bank.func.sdc CHECK_REPORT=$(CHECKS)/check_layout_damaged.txt \
	    $(CHECK_OPENROAD) flow/check_layout.tcl > $(CHECKS)/check_layout_damaged.log 2>&1; then \
	  echo "check_layout passed an all-SLVT bank"; exit 1; \
	fi
	@grep "^MISS slvt" $(CHECKS)/check_layout_damaged.txt

check-clock-wires:
	@mkdir -p $(CHECKS)
	env CHECK_DB=$(FINAL_TOP_DB) CHECK_REPORT=$(CHECKS)/check_clock_wires.txt \
	  $(CHECK_OPENROAD) flow/check_clock_wires.tcl > $(CHECKS)/check_clock_wires.log 2>&1 \
	  || (tail -n 20 $(CHECKS)/check_clock_wires.log; exit 1)
	@cat $(CHECKS)/check_clock_wires.txt

# The wire check must fail on a routed top with 20 um of core_clk run west to east on M7.
check-clock-wires-fails:
	@mkdir -p $(CHECKS)
	@env CHECK_DB=$(FINAL_TOP_DB) DAMAGED_DB=$(CHECKS)/clock_wires_damaged.odb \
	  $(CHECK_OPENROAD) tests/cases/clock_wires_damage.tcl > $(CHECKS)/clock_wires_damage.log 2>&1
	@if env CHECK_DB=$(CHECKS)/clock_wires_damaged.odb CHECK_REPORT=$(CHECKS)/check_clock_wires_damaged.txt \
	    $(CHECK_OPENROAD) flow/check_clock_wires.tcl > $(CHECKS)/check_clock_wires_damaged.log 2>&1; then \
	  echo "check_clock_wires passed a clock wire on M7"; exit 1; \
	fi
	@grep "west-east pieces on M7" $(CHECKS)/check_clock_wires_damaged.txt

scan-flush:
	tests/scan/scan_flush.sh pce_bank $(SIGNOFF_BANK)/layout/final.v
	tests/scan/scan_flush.sh pce_top $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_BANK)/layout/final.v

# The flush must fail on a bank netlist whose first scan flop has its SI tied low.
scan-flush-fails:
	@if tests/scan/scan_flush.sh pce_bank $(SIGNOFF_BANK)/layout/final.v --bad > /dev/null; then \
	  echo "scan flush passed a cut chain"; exit 1; \
	fi
	@grep "never emerged" build/scan/pce_bank/sim.log

# MUTANT SURVIVORS
# Top-level mutants that the sign-off runs cannot settle. The key counter's bit 20 needs a run of over 2^20 keys, and
# two mutants have proofs of equivalence at the ports, where an undecided proof fails. Each run and proof has a failure
# test on a patched copy of rtl/.
MUTANT_OUT ?= build/mutants
FORMAL_PROOFS := read_load write_valid

.PHONY: mutant-checks mutant-checks-fail long-count long-count-fails formal-mutants formal-mutants-fails

mutant-checks: long-count formal-mutants
mutant-checks-fail: long-count-fails formal-mutants-fails

long-count:
	OUT=$(MUTANT_OUT)/long tests/long/run.sh

# The run must fail on a copy whose key counter holds bit 20 at zero.
long-count-fails:
	@if OUT=$(MUTANT_OUT)/long tests/long/run.sh --bad > /dev/null; then echo "long run passed a key counter without bit 20"; exit 1; fi
	@grep -q "ERROR after 2^20 keys: snapshot" $(MUTANT_OUT)/long/bad/sim.log

formal-mutants:
	OUT=$(MUTANT_OUT)/formal tests/formal/run.sh $(FORMAL_PROOFS)

# Each proof must find a counterexample to a change that is not equivalent.
formal-mutants-fails:
	@for proof in $(FORMAL_PROOFS); do \
	  if OUT=$(MUTANT_OUT)/formal tests/formal/run.sh --bad $$proof > /dev/null; then \
	    echo "$$proof passed a change that is not equivalent"; exit 1; \
	  fi; \
	  grep -q "^FAIL" $(MUTANT_OUT)/formal/$${proof}_bad/run/status || { echo "$$proof gave no counterexample"; exit 1; }; \
	done
