SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/engine
RTL   := $(ROOT)/rtl/core/fs_pkg.sv \
         $(ROOT)/rtl/wrap/asic/fs_sram_dp.sv \
         $(ROOT)/rtl/core/fs_counter_bank.sv \
         $(ROOT)/rtl/core/fs_secded.sv \
         $(ROOT)/rtl/core/fs_flow_table.sv \
         $(ROOT)/rtl/core/fs_engine_queue.sv \
         $(ROOT)/rtl/core/fs_engine_close_queue.sv \
         $(ROOT)/rtl/core/fs_engine.sv
TESTS := engine secded
SCENARIOS := bulk reorder loss overlap setconflict slotpressure finrst wrap minframes nontcp idle striped holes
SEEDS := 1 2

.PHONY: all lint synth model engine_x $(TESTS)
all: lint $(TESTS) engine_x model

lint:
	verilator --lint-only -Wall $(ROOT)/flow/lint_waivers.vlt $(RTL) --top-module fs_engine

$(TESTS):
	mkdir -p $(BUILD)
	rm -f $(BUILD)/$@.log
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -I$(CURDIR) \
	  --top-module tb_$@ -Mdir $(BUILD)/$@ $(RTL) tb_$@.sv > $(BUILD)/$@.build.log 2>&1 \
	  || { tail -20 $(BUILD)/$@.build.log; exit 1; }
	$(BUILD)/$@/Vtb_$@ | tee $(BUILD)/$@.log
	grep -q '^PASS tb_$@' $(BUILD)/$@.log

# four-state run in icarus
engine_x:
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/tb_engine_x.vvp $(RTL) tb_engine_x.sv
	vvp $(BUILD)/icarus/tb_engine_x.vvp | tee $(BUILD)/engine_x.log
	grep -q '^PASS tb_engine_x' $(BUILD)/engine_x.log

# engine alone against the model, on cases from fs_gen
model:
	mkdir -p $(BUILD)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_engine_model -Mdir $(BUILD)/model $(RTL) tb_engine_model.sv > $(BUILD)/model.build.log 2>&1 \
	  || { tail -20 $(BUILD)/model.build.log; exit 1; }
	for scenario in $(SCENARIOS); do for seed in $(SEEDS); do \
	  python3 run_model.py --sim $(BUILD)/model/Vtb_engine_model --work $(BUILD)/cases --seed $$seed $$scenario \
	  || exit 1; done; done

# engine alone, out of context, for its size and speed
synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang $(RTL) --top fs_engine; synth_ecp5 -top fs_engine -json $(BUILD)/fs_engine.json; tee -o $(BUILD)/synth_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $(BUILD)/fs_engine.json \
	  --freq 67 --seed 1 --report $(BUILD)/pnr_report.json -l $(BUILD)/pnr.log
