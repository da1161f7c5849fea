# Weighted-predictor unit test (Verilator)
WP_UNIT_DIR ?= $(BUILD)/unit/wp
WP_VECTORS ?= tests/cases/wp_unit.hex
WP_UNIT_SOURCES := rtl/mrt_pkg.sv rtl/mrt_clock_gate.sv rtl/mrt_wp_compress.sv \
  rtl/mrt_weighted_predictor.sv rtl/mrt_wp_error.sv \
  tests/unit/models/ICGx1_ASAP7_75t_L.v tests/unit/wp_tb.sv

.PHONY: unit-wp

unit-wp: $(WP_UNIT_DIR)/Vwp_tb
	$(WP_UNIT_DIR)/Vwp_tb +vectors=$(WP_VECTORS)

$(WP_UNIT_DIR)/Vwp_tb: $(WP_UNIT_SOURCES) tests/unit/wp.mk
	mkdir -p $(WP_UNIT_DIR)
	timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module wp_tb --Mdir $(WP_UNIT_DIR)/obj -o ../Vwp_tb $(WP_UNIT_SOURCES)
