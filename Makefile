# Minelauva-MRT build and test entry points
SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3

RTL_FILES := rtl/mrt_pkg.sv $(filter-out rtl/mrt_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The top's ECO (flow/flow.mk), named here for the fragments that come
# before it
MRT_TOP_ECO ?= ahb_crossing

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
	$(MAKE) --no-print-directory eco-tree
	signoff run signoff/mrt_top_ahb_crossing.toml --only lock,design,bench --out $(BUILD)/signoff/quick_top_eco

# Every level from RTL to GDS, the sign-off of each, then the project's own
# checks on the routed results. A failing step does not stop the later ones,
# and the target fails if any step did. The steps are targets of their own,
# so that `make -j` runs the tile's sign-off and the checks that need only
# the tile while the top is built: SIGNOFF_PARALLEL sets how many run at
# once, SIGNOFF_JOBS_<level> the jobs of each level's sign-off run. The
# tile's runs beside the top's flow stages (MRT_THREADS each), so it takes
# the cores that they leave; the top's runs last, with the machine to
# itself.
OWN_CHECKS := reset-x scan-shift-tile scan-shift-top reports flat-timing
OWN_ARGS_scan-shift-tile := NETLIST=$(BUILD)/mrt_tile/6_final.v
OWN_ARGS_scan-shift-top := NETLIST=$(BUILD)/mrt_top/6_final.v TILE_NETLIST=$(BUILD)/mrt_tile/6_final.v
OWN_ARGS_reports := REPORT_STAGE=6_final
SIGNOFF_PARALLEL ?= 3
SIGNOFF_JOBS_mrt_tile ?= 3
SIGNOFF_JOBS_mrt_top ?= 14
SIGNOFF_LEVEL_STEPS := $(addprefix signoff-level-,mrt_tile mrt_top)
SIGNOFF_OWN_STEPS := $(addprefix signoff-own-,$(OWN_CHECKS))
SIGNOFF_STEPS := $(SIGNOFF_LEVEL_STEPS) $(SIGNOFF_OWN_STEPS)

# What each step waits for. SIGNOFF_BUILD=0 takes the routed results as
# they stand and starts no flow stage.
SIGNOFF_BUILD ?= 1
ifneq ($(SIGNOFF_BUILD),0)
signoff-level-mrt_tile: tile-gds tile-abstract
signoff-level-mrt_top: layout $(if $(MRT_TOP_ECO),eco-tree top-frozen-floorplan)
signoff-own-scan-shift-tile: tile-gds
signoff-own-scan-shift-top: layout
signoff-own-reports: layout
endif
signoff-own-flat-timing: signoff-level-mrt_tile signoff-level-mrt_top
# The top's sign-off reads the tile's own run (its check levels, and each
# tile copy's power), and a sign-off run empties its folder first, so the
# top's starts once the tile's has ended. Beside a top built from scratch
# the tile's run ends long before the top's layout; in the make signoff of
# run "top 19", whose layout was already built, the top's sign-off started
# while the tile's ran and failed levels and the power record (83.7 mW
# against 98.6, the eight tiles' power missing).
signoff-level-mrt_top: signoff-level-mrt_tile

.PHONY: $(SIGNOFF_STEPS) signoff-steps

# The top is signed off with its ECO's configuration, when it has an ECO.
SIGNOFF_CONFIG_mrt_tile = mrt_tile
SIGNOFF_CONFIG_mrt_top = mrt_top$(if $(MRT_TOP_ECO),_$(MRT_TOP_ECO))

$(SIGNOFF_LEVEL_STEPS): signoff-level-%:
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/$(SIGNOFF_CONFIG_$*).toml -j $(SIGNOFF_JOBS_$*) --out $(BUILD)/signoff/$* > $(BUILD)/signoff/$*.log 2>&1; \
	  tail -1 $(BUILD)/signoff/$*.log; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$*.log || echo $* >> $(BUILD)/signoff/failed

$(SIGNOFF_OWN_STEPS): signoff-own-%:
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory $* $(OWN_ARGS_$*) > $(BUILD)/signoff/$*.log 2>&1 \
	  && echo "own check $*: pass" \
	  || { echo "own check $*: FAIL, see $(BUILD)/signoff/$*.log"; echo $* >> $(BUILD)/signoff/failed; }

signoff-steps: $(SIGNOFF_STEPS)

signoff:
	@mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/failed
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-steps; \
	  status=$$?; test $$status -eq 0 || echo "a step of make signoff stopped with status $$status" >> $(BUILD)/signoff/failed
	@if test -s $(BUILD)/signoff/failed; then echo "make signoff: failed: $$(sort -u $(BUILD)/signoff/failed | tr '\n' ' ')"; exit 1; fi
	@echo "make signoff: every level and own check passed"

# Response timing of the AHB crossing on the top's ECO RTL, by the
# measuring bench that the ECO adds (Interface, "Response timing")
AHB_TIMING_DIR := $(BUILD)/ahb_timing
AHB_TIMING_TREE = $(patsubst $(MRT_ROOT)/%,%,$(MRT_ECO_TREE))

.PHONY: ahb-timing
ahb-timing: eco-tree $(SIM_ICG_MODEL) $(SIM_RAM_MODELS)
	@test -n "$(MRT_TOP_ECO)" || { echo "ahb-timing: the bench comes with the top's ECO"; exit 1; }
	mkdir -p $(AHB_TIMING_DIR)
	timeout 1200 verilator $(SIM_VERILATOR_FLAGS) --top-module ahb_timing_tb --Mdir $(AHB_TIMING_DIR)/obj \
	  -o ahb_timing_tb $(AHB_TIMING_TREE)/rtl/mrt_pkg.sv \
	  $(filter-out %/mrt_pkg.sv,$(patsubst rtl/%,$(AHB_TIMING_TREE)/rtl/%,$(RTL_FILES))) \
	  $(SIM_ICG_MODEL) $(SIM_RAM_MODELS) $(AHB_TIMING_TREE)/tb/ahb_timing_tb.sv > $(AHB_TIMING_DIR)/build.log 2>&1 \
	  || (grep -m 5 '%Error' $(AHB_TIMING_DIR)/build.log; exit 1)
	timeout 300 $(AHB_TIMING_DIR)/obj/ahb_timing_tb +verilator+seed+1 > $(AHB_TIMING_DIR)/run.log 2>&1
	@grep -q '^MEASURE DONE' $(AHB_TIMING_DIR)/run.log || { echo "ahb-timing: the bench did not finish"; exit 1; }
	@grep '^FIGURE' $(AHB_TIMING_DIR)/run.log

# The ECO's run ahb_core_reset must fail on the frozen RTL, whose crossing
# it was written against.
AHB_RESET_TEST_DIR := $(BUILD)/ahb_core_reset_test

.PHONY: ahb-core-reset-test
ahb-core-reset-test: eco-tree $(SIM_ICG_MODEL) $(SIM_RAM_MODELS)
	@test -n "$(MRT_TOP_ECO)" || { echo "ahb-core-reset-test: the run comes with the top's ECO"; exit 1; }
	mkdir -p $(AHB_RESET_TEST_DIR)
	timeout 1200 verilator $(SIM_VERILATOR_FLAGS) --top-module mrt_tb --Mdir $(AHB_RESET_TEST_DIR)/obj -o mrt_tb \
	  $(RTL_FILES) $(SIM_ICG_MODEL) $(SIM_RAM_MODELS) $(AHB_TIMING_TREE)/tb/mrt_tb.sv \
	  > $(AHB_RESET_TEST_DIR)/build.log 2>&1 || (grep -m 5 '%Error' $(AHB_RESET_TEST_DIR)/build.log; exit 1)
	timeout $(SIM_TIMEOUT) $(AHB_RESET_TEST_DIR)/obj/mrt_tb +verilator+seed+1 +test=ahb_core_reset \
	  +period_ns=$(SIM_PERIOD_NS) > $(AHB_RESET_TEST_DIR)/run.log 2>&1 || true
	@if grep -q 'BENCH FAIL' $(AHB_RESET_TEST_DIR)/run.log && ! grep -q '^BENCH PASS' $(AHB_RESET_TEST_DIR)/run.log; then \
	  echo "ahb-core-reset-test pass: the frozen RTL fails the run, $$(grep -c '^ERROR' $(AHB_RESET_TEST_DIR)/run.log) misses printed"; \
	else \
	  echo "ahb-core-reset-test FAIL: the frozen RTL passed the run ahb_core_reset"; exit 1; \
	fi

ci:
	bash scripts/ci_checks.sh
