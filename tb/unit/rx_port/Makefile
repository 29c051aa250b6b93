ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/mac/unit

SOURCES := $(ROOT)/tb/sim/IDDRX1F.sv $(ROOT)/tb/sim/ODDRX1F.sv \
           $(addprefix $(ROOT)/,$(shell cat rtl.f)) \
           $(ROOT)/tb/models/fs_rgmii_phy.sv tb_rx_port.sv

.PHONY: test xcheck mutants clean

test: $(BUILD)/Vtb_rx_port
	cd $(ROOT) && $(BUILD)/Vtb_rx_port

$(BUILD)/Vtb_rx_port: $(SOURCES) rtl.f
	verilator --binary --timing -j 0 -O2 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_rx_port -Mdir $(BUILD) -o Vtb_rx_port $(SOURCES)

# four-state run in icarus, unknown control outputs after reset
xcheck:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_rx_port_x.vvp -s tb_rx_port_x $(ROOT)/tb/sim/IDDRX1F.sv \
	  $(ROOT)/tb/sim/ODDRX1F.sv $(addprefix $(ROOT)/,$(shell cat rtl.f)) tb_rx_port_x.sv
	vvp -n $(BUILD)/tb_rx_port_x.vvp

mutants:
	python3 mutants.py

clean:
	rm -rf $(BUILD)
