ROOT := $(abspath ../..)
OUT := $(ROOT)/build/bank_rtl
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL := $(addprefix $(ROOT)/rtl/, pce_bank.sv pce_bank_split.sv pce_bank_match.sv \
	pce_sram_256x128.sv pce_regfile_64x64.sv pce_clock_gate.sv)
MODELS := $(ROOT)/tb/models/fakeram_256x128.v $(ROOT)/tb/models/fakeregfile_64x64.v

.PHONY: all lint sim

all: lint sim

$(CELLS):
	@echo "cell library model not found: $(CELLS)"; exit 1

lint: $(CELLS)
	for rules in 3 4; do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -GRULES_PER_LEAF=$$rules \
	    --top-module pce_bank lint.vlt $(RTL) $(MODELS) $(CELLS) || exit 1; \
	done

# The cell models use specify constructs that Icarus reports and skips.
sim: $(CELLS)
	mkdir -p $(OUT)
	for rules in 3 4; do \
	  iverilog -g2012 -P pce_bank_tb.RULES_PER_LEAF=$$rules -s pce_bank_tb -o $(OUT)/pce_bank_tb_$$rules \
	    pce_bank_tb.sv $(RTL) $(MODELS) $(CELLS) 2> $(OUT)/iverilog_$$rules.log || { cat $(OUT)/iverilog_$$rules.log; exit 1; }; \
	  vvp -n $(OUT)/pce_bank_tb_$$rules | tee $(OUT)/sim_$$rules.log; \
	  grep -q "^BANK TEST PASS" $(OUT)/sim_$$rules.log || exit 1; \
	done
