# Tile smoke test (Verilator)
TILE_UNIT_DIR ?= $(BUILD)/unit/tile
TILE_CASES ?= workload_0,deep_6,root_leaf,width_1_height_4,width_3_height_2,width_256_height_2,range_error,wp_overflow,reset_mid_group
TILE_UNIT_SOURCES := rtl/mrt_pkg.sv rtl/mrt_clock_gate.sv rtl/mrt_wp_compress.sv \
  rtl/mrt_weighted_predictor.sv rtl/mrt_wp_error.sv rtl/mrt_tile_control.sv \
  rtl/mrt_window_file.sv rtl/mrt_property_unit.sv rtl/mrt_tree_walker.sv \
  rtl/mrt_predictor_bank.sv rtl/mrt_reconstruct.sv rtl/mrt_sample_queue.sv rtl/mrt_tile.sv \
  tests/unit/models/ICGx1_ASAP7_75t_L.v tests/unit/tile_tb.sv

.PHONY: unit-tile

unit-tile: $(TILE_UNIT_DIR)/Vtile_tb
	$(TILE_UNIT_DIR)/Vtile_tb +cases=$(TILE_CASES)

$(TILE_UNIT_DIR)/Vtile_tb: $(TILE_UNIT_SOURCES) tests/unit/tile.mk
	mkdir -p $(TILE_UNIT_DIR)
	timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module tile_tb --Mdir $(TILE_UNIT_DIR)/obj -o ../Vtile_tb $(TILE_UNIT_SOURCES)
