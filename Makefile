BUILD   ?= build
SEED    ?= 2
SEEDS   ?= 4 1 2 3
JOBS    ?= $(shell nproc)
export BUILD

STAGE := python3 scripts/stage.py

CORE_SRC  := rtl/core/fs_pkg.sv $(filter-out rtl/core/fs_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))
ASIC_WRAP := $(sort $(wildcard rtl/wrap/asic/*.sv))
FPGA_WRAP := $(sort $(wildcard rtl/wrap/fpga/*.sv))
PROTO_SRC := $(sort $(wildcard rtl/proto/*.sv))
SIM_PRIMS := $(sort $(wildcard tb/sim/*.sv))
export CORE_SRC ASIC_WRAP FPGA_WRAP PROTO_SRC SIM_PRIMS

.PHONY: all test lint constraints model-test unit tb synth pack netlist rx-netlist fourstate pnr seeds signoff ooc model formal rate coverage full mutants clean

all: test

# what CI runs
test:
	bash scripts/ci.sh

lint:
	bash scripts/lint.sh

constraints:
	python3 scripts/check_constraints.py

# every model binary is built here, because the unit and top-level testbenches that
# follow in parallel would otherwise both build the generator into one folder
model-test:
	$(MAKE) -C model BUILD=$(abspath $(BUILD)) all test

unit:
	bash scripts/unit.sh

tb:
	bash tb/top/run.sh short

synth:
	$(STAGE) synth -i $(CORE_SRC) $(FPGA_WRAP) $(PROTO_SRC) flow/synth.sh flow/blackboxes.py \
	  -o $(BUILD)/synth/fs_top.json -- bash flow/synth.sh

pack: synth
	$(STAGE) pack -i $(BUILD)/synth/fs_top.json constraints/fs_top.lpf flow/pnr.sh flow/io_registers.txt \
	  scripts/check_pack.py scripts/check_io_registers.py \
	  -o $(BUILD)/pack/report.json -- bash flow/pnr.sh pack

# the synthesized netlist on one short case against the model
netlist: synth
	bash tb/netlist/run.sh

# the four receive ports as synthesized, the rest as rtl, on one short case
rx-netlist:
	JOBS=$(JOBS) bash tb/netlist/rx_port.sh

# the elaborated top level in four-state simulation, replaying a short case
fourstate:
	bash tb/fourstate/run.sh

# full-size runs, outside CI
pnr: synth
	bash flow/pnr.sh route $(SEED)

seeds: synth
	bash flow/seeds.sh $(SEEDS)

signoff:
	bash flow/signoff.sh $(BUILD)/pnr/seed$(SEED)

ooc:
	bash flow/ooc.sh

model:
	bash murphi/run.sh

mutants:
	python3 scripts/mutate.py run

# bounded equivalence of the counter bank with its earlier implementation, outside CI
formal:
	bash tb/formal/counter_bank/run.sh

# long and rate cases, then one table of their figures
rate:
	status=0; bash tb/top/run.sh rate || status=1; \
	python3 tb/top/rate_report.py $(BUILD)/tb --out $(BUILD)/tb/rate_report.md || status=1; \
	exit $$status

# line coverage of the synthesized rtl over the short and long cases, per file
coverage:
	status=0; JOBS=$(JOBS) TB_COVERAGE=1 bash tb/top/run.sh all || status=1; \
	python3 tb/top/coverage_report.py $(BUILD)/coverage/tb --out $(BUILD)/coverage/report.md \
	  --rst $(BUILD)/coverage/coverage.rst || status=1; \
	exit $$status

full: test model ooc seeds rate coverage netlist fourstate
	for seed in $(SEEDS); do bash flow/signoff.sh $(BUILD)/pnr/seed$$seed || exit 1; done

clean:
	rm -rf $(BUILD)/*
