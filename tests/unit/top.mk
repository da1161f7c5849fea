# Top smoke test: mrt_top with the AHB slave, configuration bus, feeders and resets
FLOW_HOME ?= /opt/orfs/flow
TOP_UNIT_DIR ?= $(BUILD)/unit/top
TOP_RTL_DIR ?= rtl
TOP_ICG_MODEL ?= tests/unit/models/ICGx1_ASAP7_75t_L.v
TOP_TILE_STUB ?=
TOP_FAKERAM := $(TOP_UNIT_DIR)/fakeram_256x128.v $(TOP_UNIT_DIR)/fakeram_256x64.v

.PHONY: unit-top

# The kit's fakeram models OR each write into the old word, so the test
# uses a copy that overwrites, without the specify block.
$(TOP_UNIT_DIR)/fakeram_%.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_%.v
	mkdir -p $(@D)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	    -e '/^ *specify/,/endspecify/d' $< > $@

unit-top: $(TOP_FAKERAM)
	timeout 900 verilator --binary --timing -j 4 -Wno-fatal \
	  --top-module top_tb -Mdir $(TOP_UNIT_DIR)/obj -o top_tb \
	  -y $(TOP_RTL_DIR) $(TOP_RTL_DIR)/mrt_pkg.sv $(TOP_TILE_STUB) $(TOP_ICG_MODEL) \
	  $(TOP_FAKERAM) tests/unit/top_tb.sv > $(TOP_UNIT_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(TOP_UNIT_DIR)/build.log; exit 1; }
	set -o pipefail; timeout 600 $(TOP_UNIT_DIR)/obj/top_tb +verilator+quiet 2>&1 \
	  | tee $(TOP_UNIT_DIR)/run.log | grep -v '%Fatal\|Verilog \$$stop\|Aborting'
