# Replay of the sign-off survivors on copies of the RTL: make mutants-replay, and make mutants-replay-test

FLOW_HOME ?= /opt/orfs/flow

REPLAY_DIR ?= build/mutants
REPLAY_BENCH := $(REPLAY_DIR)/obj/mrt_tb
REPLAY_RAM_MODELS := $(REPLAY_DIR)/fakeram_256x128.v $(REPLAY_DIR)/fakeram_256x64.v
REPLAY_GATE_CHECK := tb/mutants/gate_check.sv
REPLAY_RTL := $(REPLAY_DIR)/rtl/mrt_pkg.sv $(REPLAY_DIR)/rtl/mrt_replay_pkg.sv \
  $(patsubst rtl/%,$(REPLAY_DIR)/rtl/%,$(filter-out rtl/mrt_pkg.sv,$(sort $(wildcard rtl/*.sv))))
REPLAY_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 2

# Mutants that the four-state reset check must see as well as the gate
# check, each with the level at which it is checked and the instance whose
# gate must miss its edge
REPLAY_RESET_MUTANTS := error_gate_reset response_gate_reset response_gate_reset_input
REPLAY_RESET_LEVEL_error_gate_reset := mrt_tile
REPLAY_RESET_MISS_error_gate_reset := u_reconstruct\.u_error_gate\.u_icg\.probe_ENA passed no clock edge
REPLAY_RESET_LEVEL_response_gate_reset := mrt_top
REPLAY_RESET_MISS_response_gate_reset := u_cfg_bridge\.u_rsp_gate\.u_icg\.probe_ENA passed no clock edge
REPLAY_RESET_LEVEL_response_gate_reset_input := mrt_top
REPLAY_RESET_MISS_response_gate_reset_input := u_cfg_bridge\.u_rsp_gate\.u_icg\.probe_ENA passed no clock edge

REPLAY_RESET_RUNS := $(addprefix mutants-replay-reset-,$(REPLAY_RESET_MUTANTS))

.PHONY: mutants-replay mutants-replay-bench mutants-replay-test $(REPLAY_RESET_RUNS)

mutants-replay: mutants-replay-bench $(REPLAY_RESET_RUNS)

# The kit's fakeram ORs each write into the old word. The copies store the
# written word, as the real macro does.
$(REPLAY_DIR)/fakeram_%.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_%.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# Sign-off's bench may not look inside the design, and its mutants run on a
# flattened netlist, so the clock gate check is bound in here alone.
$(REPLAY_BENCH): $(wildcard rtl/*.sv) tb/mrt_tb.sv tb/mutants/survivors.py tests/unit/models/ICGx1_ASAP7_75t_L.v \
  $(REPLAY_RAM_MODELS) $(REPLAY_GATE_CHECK)
	python3 tb/mutants/survivors.py prepare $(REPLAY_DIR)
	timeout 1500 verilator $(REPLAY_VERILATOR_FLAGS) --top-module mrt_tb --Mdir $(REPLAY_DIR)/obj -o mrt_tb \
	  $(REPLAY_RTL) tests/unit/models/ICGx1_ASAP7_75t_L.v $(REPLAY_RAM_MODELS) tb/mrt_tb.sv $(REPLAY_GATE_CHECK) \
	  > $(REPLAY_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(REPLAY_DIR)/build.log; echo "mutant replay FAIL: bench build"; exit 1; }

# REPLAY_NAMES narrows the bench replay to some mutants (survivors.py list).
REPLAY_NAMES ?=

mutants-replay-bench: $(REPLAY_BENCH)
	python3 tb/mutants/survivors.py run $(REPLAY_DIR) $(REPLAY_BENCH) $(REPLAY_NAMES)

# The reset-x models come from tb/reset_x.mk.
$(REPLAY_RESET_RUNS): mutants-replay-reset-%: $(RESET_X_MODEL_FILES)
	@test -n "$(RESET_X_MODEL_FILES)" || { echo "mutant replay FAIL: tb/reset_x.mk not included"; exit 1; }
	@bash tb/mutants/reset_replay.sh $* $(REPLAY_RESET_LEVEL_$*) '$(REPLAY_RESET_MISS_$*)' $(REPLAY_DIR)/fixed_$* \
	  $(RESET_X_MODELS)

# Each replay must fail on a mutant that its check cannot catch. The bench
# replay gets an equivalent mutant held to being caught, and the reset replay
# gets a clock gate that never closes, which still passes its reset edge.
REPLAY_TEST_BENCH := error_overflow_bit
REPLAY_TEST_RESET := queue_gate_open
REPLAY_RESET_LEVEL_queue_gate_open := mrt_tile
REPLAY_RESET_MISS_queue_gate_open := u_queue\.u_gate\.u_icg\.probe_ENA passed no clock edge

mutants-replay-test: $(REPLAY_BENCH) $(RESET_X_MODEL_FILES)
	@test -n "$(RESET_X_MODEL_FILES)" || { echo "mutants-replay-test FAIL: tb/reset_x.mk not included"; exit 1; }
	@name=$(REPLAY_TEST_BENCH); log=$(REPLAY_DIR)/test_$$name.log; status=0; \
	if python3 tb/mutants/survivors.py run $(REPLAY_DIR) $(REPLAY_BENCH) $$name --must-catch $$name > $$log 2>&1; then \
	  echo "mutants-replay-test FAIL: the bench replay passed with $$name held to being caught"; status=1; \
	elif grep -q "^$$name .*FAIL, not caught" $$log; then \
	  echo "mutants-replay-test pass: $$(grep -m 1 "^$$name" $$log)"; \
	else \
	  echo "mutants-replay-test FAIL: the bench replay failed for another reason: $$(tail -n 1 $$log)"; status=1; \
	fi; \
	name=$(REPLAY_TEST_RESET); log=$(REPLAY_DIR)/test_$$name.log; \
	if bash tb/mutants/reset_replay.sh $$name $(REPLAY_RESET_LEVEL_$(REPLAY_TEST_RESET)) \
	  '$(REPLAY_RESET_MISS_$(REPLAY_TEST_RESET))' $(REPLAY_DIR)/fixed_$$name $(RESET_X_MODELS) > $$log 2>&1; then \
	  echo "mutants-replay-test FAIL: the reset replay passed on $$name"; status=1; \
	elif grep -q "^$$name (.* reset-x): FAIL, not caught" $$log; then \
	  echo "mutants-replay-test pass: $$(grep -m 1 "^$$name" $$log)"; \
	else \
	  echo "mutants-replay-test FAIL: the reset replay failed for another reason: $$(tail -n 1 $$log)"; status=1; \
	fi; \
	exit $$status
