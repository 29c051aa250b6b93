SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/datapath
RTL   := $(ROOT)/rtl/core/fs_pkg.sv \
         $(ROOT)/rtl/wrap/asic/fs_sram_dp.sv \
         $(ROOT)/rtl/core/fs_counter_bank.sv \
         $(ROOT)/rtl/core/fs_hash_key.sv \
         $(ROOT)/rtl/core/fs_toeplitz.sv \
         $(ROOT)/rtl/core/fs_parser.sv \
         $(ROOT)/rtl/core/fs_page_store.sv \
         $(ROOT)/rtl/core/fs_mover.sv \
         $(ROOT)/rtl/core/fs_completion_arb.sv
TESTS := counter_bank counter_bank_wide toeplitz parser page_store mover completion_arb

.PHONY: all lint $(TESTS)
all: lint $(TESTS)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL) --top-module fs_parser
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL) --top-module fs_mover
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL) --top-module fs_page_store
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL) --top-module fs_completion_arb
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL) --top-module fs_hash_key

# the wide bank takes the ram form of the counter bank
BENCH = $(if $(filter counter_bank_wide,$@),counter_bank,$@)
PARAM = $(if $(filter counter_bank_wide,$@),-GN=9,)

$(TESTS):
	mkdir -p $(BUILD)
	rm -f $(BUILD)/$@.log
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --top-module tb_$(BENCH) $(PARAM) -Mdir $(BUILD)/$@ $(RTL) tb_$(BENCH).sv > $(BUILD)/$@.build.log 2>&1 \
	  || { tail -20 $(BUILD)/$@.build.log; exit 1; }
	$(BUILD)/$@/Vtb_$(BENCH) +verilator+rand+reset+2 +verilator+seed+7 | tee $(BUILD)/$@.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/$@.log

# each unit alone on the device, a third above the core clock
UNITS := fs_parser fs_mover fs_page_store fs_completion_arb
SEED  ?= 1

.PHONY: timing $(UNITS:%=timing-%)
timing: $(UNITS:%=timing-%)

$(UNITS:%=timing-%): timing-%:
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/$*.yosys.log -p "read_slang $(filter-out %fs_hash_key.sv,$(RTL)) --top $*; synth_ecp5 -top $* -json $(BUILD)/ooc/$*.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 67 --seed $(SEED) \
	  --json $(BUILD)/ooc/$*.json -l $(BUILD)/ooc/$*.pnr.log > /dev/null 2>&1 \
	  || { grep -E "ERROR|Max frequency" $(BUILD)/ooc/$*.pnr.log; exit 1; }
	grep "Max frequency for clock" $(BUILD)/ooc/$*.pnr.log | tail -1
