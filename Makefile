# Minelauva-MRT build and test entry points
SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3

RTL_FILES := rtl/mrt_pkg.sv $(filter-out rtl/mrt_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all cases model-test unit ci signoff-early signoff-quick signoff clean-build

all: ci

# reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

-include tests/unit/wp.mk
-include tests/unit/tile.mk
-include tests/unit/top.mk
-include tb/sim.mk
-include tb/reset_x.mk
-include tb/mutants.mk
-include tb/scan.mk
-include flow/flow.mk
-include flow/reports.mk
-include flow/flat.mk
-include flow/views.mk

# sign-off runs
signoff-quick:
	signoff run signoff/mrt_tile.toml --only lock,design,bench --out $(BUILD)/signoff/quick_tile
	signoff run signoff/mrt_top.toml --only lock,design,bench --out $(BUILD)/signoff/quick_top

# Every level from RTL to GDS, the sign-off of each, then the project's own
# checks on the routed results. A failing step does not stop the later ones,
# and the target fails if any step did.
OWN_CHECKS := reset-x scan-shift-tile scan-shift-top reports flat-timing
OWN_ARGS_scan-shift-tile := NETLIST=$(BUILD)/mrt_tile/6_final.v
OWN_ARGS_scan-shift-top := NETLIST=$(BUILD)/mrt_top/6_final.v TILE_NETLIST=$(BUILD)/mrt_tile/6_final.v
OWN_ARGS_reports := REPORT_STAGE=6_final

signoff: layout
	@mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/failed
	@$(foreach level,mrt_tile mrt_top,\
	  signoff run signoff/$(level).toml --out $(BUILD)/signoff/$(level) > $(BUILD)/signoff/$(level).log 2>&1; \
	  tail -1 $(BUILD)/signoff/$(level).log; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$(level).log || echo $(level) >> $(BUILD)/signoff/failed;)
	@$(foreach check,$(OWN_CHECKS),\
	  $(MAKE) --no-print-directory $(check) $(OWN_ARGS_$(check)) > $(BUILD)/signoff/$(check).log 2>&1 \
	    && echo "own check $(check): pass" \
	    || { echo "own check $(check): FAIL, see $(BUILD)/signoff/$(check).log"; echo $(check) >> $(BUILD)/signoff/failed; };)
	@test ! -s $(BUILD)/signoff/failed

ci:
	bash scripts/ci_checks.sh
