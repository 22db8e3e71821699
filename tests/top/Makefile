ROOT := $(abspath ../..)
OUT := $(ROOT)/build/top_rtl
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL := $(wildcard $(ROOT)/rtl/*.sv)
MODELS := $(ROOT)/tb/models/fakeram_256x128.v $(ROOT)/tb/models/fakeregfile_64x64.v
BENCHES := pce_top_smoke_tb pce_top_reset_tb

.PHONY: all lint sim

all: lint sim

$(CELLS):
	@echo "cell library model not found: $(CELLS)"; exit 1

lint: $(CELLS)
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module pce_top \
	  lint.vlt $(ROOT)/tests/bank/lint.vlt $(RTL) $(MODELS) $(CELLS)

# Icarus starts every memory and register at X, so these runs also catch unknowns after reset.
sim: $(CELLS)
	mkdir -p $(OUT)
	for bench in $(BENCHES); do \
	  iverilog -g2012 -s $$bench -o $(OUT)/$$bench $$bench.sv $(RTL) $(MODELS) $(CELLS) \
	    2> $(OUT)/iverilog_$$bench.log || { cat $(OUT)/iverilog_$$bench.log; exit 1; }; \
	  vvp -n $(OUT)/$$bench | tee $(OUT)/sim_$$bench.log; \
	  grep -q "^BENCH FAIL" $(OUT)/sim_$$bench.log && exit 1; \
	  grep -q "^BENCH PASS" $(OUT)/sim_$$bench.log || exit 1; \
	done
