# Four-state reset check of both levels under Icarus: make reset-x, and make reset-x-test

FLOW_HOME ?= /opt/orfs/flow

RESET_X_DIR := build/reset_x
RESET_X_MODELS := $(RESET_X_DIR)/models
RESET_X_LEVELS := mrt_tile mrt_top
RESET_X_KIT_RAMS := $(FLOW_HOME)/platforms/asap7/verilog
RESET_X_MODEL_FILES := $(RESET_X_MODELS)/ICGx1_ASAP7_75t_L.v $(RESET_X_MODELS)/fakeram_256x64.v \
  $(RESET_X_MODELS)/fakeram_256x128.v

# Mutants for reset-x-test, each one sed edit of a copy of the RTL and the
# miss that it must cause at both levels. In no_reset the sample queue's
# smp_valid flop loses its reset, in gate_no_reset the queue's clock gate
# loses the reset in its enable.
RESET_X_MUTANTS := no_reset gate_no_reset
RESET_X_MUTANT_FILE := mrt_sample_queue.sv
RESET_X_EDIT_no_reset := /^      smp_valid <= 1'b0;$$/d
RESET_X_MISS_no_reset := smp_valid.* is x
RESET_X_EDIT_gate_no_reset := s/\.enable(push | pop | !rst_n)/.enable(push | pop)/
RESET_X_MISS_gate_no_reset := u_queue\.u_gate\.u_icg\.probe_ENA passed no clock edge

.PHONY: reset-x reset-x-test

# kit models with probes on their control pins
$(RESET_X_MODELS)/ICGx1_ASAP7_75t_L.v: tests/unit/models/ICGx1_ASAP7_75t_L.v tb/reset_x.mk
	mkdir -p $(@D)
	sed '/^endmodule/i\  reset_x_probe #(.CLOCK_GATE(1)) probe_ENA (.clk(CLK), .value(ENA));' $< > $@
	grep -q 'probe_ENA' $@

# The kit's fakeram ORs each write into the old word. The copies store the
# written word, as the real macro does, and drop the specify block.
$(RESET_X_MODELS)/fakeram_%.v: $(RESET_X_KIT_RAMS)/fakeram_%.v tb/reset_x.mk
	mkdir -p $(@D)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	    -e '/^ *specify/,/endspecify/d' \
	    -e '/^endmodule/i\   reset_x_probe probe_ce_in (.clk(clk), .value(ce_in));' \
	    -e '/^endmodule/i\   reset_x_probe probe_we_in (.clk(clk), .value(we_in));' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@
	test $$(grep -c 'reset_x_probe' $@) -eq 2

# The top's ECO is checked too, on its copy of the RTL.
reset-x: $(RESET_X_MODEL_FILES) $(if $(MRT_TOP_ECO),eco-tree)
	@start=$$(date +%s); status=0; \
	for level in $(RESET_X_LEVELS); do \
	  bash tb/reset_x/reset_x.sh $$level rtl $(RESET_X_DIR)/rtl $(RESET_X_MODELS) || status=1; \
	done; \
	$(if $(MRT_TOP_ECO),bash tb/reset_x/reset_x.sh mrt_top $(MRT_ECO_TREE)/rtl $(RESET_X_DIR)/eco $(RESET_X_MODELS) || status=1;) \
	echo "reset-x took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# A mutant passes this test when the check fails at both levels with the mutant's own miss.
RESET_X_MUTANT_RUNS := $(addprefix reset-x-mutant-,$(RESET_X_MUTANTS))

.PHONY: $(RESET_X_MUTANT_RUNS)

reset-x-test: $(RESET_X_MUTANT_RUNS)

$(RESET_X_MUTANT_RUNS): reset-x-mutant-%: $(RESET_X_MODEL_FILES)
	@work=$(RESET_X_DIR)/mutant_$*; \
	rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/rtl; \
	sed -i "$(RESET_X_EDIT_$*)" $$work/rtl/$(RESET_X_MUTANT_FILE); \
	if cmp -s rtl/$(RESET_X_MUTANT_FILE) $$work/rtl/$(RESET_X_MUTANT_FILE); then \
	  echo "reset-x-test FAIL: mutant $* left the RTL unchanged"; exit 1; \
	fi; \
	status=0; \
	for level in $(RESET_X_LEVELS); do \
	  if bash tb/reset_x/reset_x.sh $$level $$work/rtl $$work $(RESET_X_MODELS) > $$work/$$level.verdict 2>&1; then \
	    echo "reset-x-test FAIL: mutant $* passed at $$level"; status=1; \
	  elif grep -q "^MISS .*$(RESET_X_MISS_$*)" $$work/$$level.sim.log; then \
	    echo "reset-x-test pass: mutant $* fails at $$level, $$(grep -m 1 "^MISS .*$(RESET_X_MISS_$*)" $$work/$$level.sim.log)"; \
	  else \
	    echo "reset-x-test FAIL: mutant $* failed at $$level without its miss: $$(tail -n 1 $$work/$$level.verdict)"; status=1; \
	  fi; \
	done; \
	exit $$status
