# Testbench of mrt_top under Verilator: make sim, or make sim-NAME for one run

RTL_FILES ?= $(wildcard rtl/mrt_pkg.sv) $(filter-out rtl/mrt_pkg.sv,$(wildcard rtl/*.sv))
FLOW_HOME ?= /opt/orfs/flow

SIM_DIR := build/sim
SIM_TB_FILES := tb/mrt_tb.sv
SIM_RUNS := workload deep narrow narrow_rows backpressure ahb core_reset fab_reset range soak random
SIM_PERIOD_NS := 1.111
SIM_THREADS := 4
SIM_TIMEOUT := 120
SIM_BENCH := $(SIM_DIR)/obj/mrt_tb

SIM_ICG_MODEL := $(firstword $(wildcard tests/unit/models/ICGx1_ASAP7_75t_L.v) $(SIM_DIR)/ICGx1_ASAP7_75t_L.v)
SIM_RAM_MODELS := $(SIM_DIR)/fakeram_256x128.v $(SIM_DIR)/fakeram_256x64.v

# Same options as the sign-off bench build, so that both see the same warnings.
SIM_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(SIM_THREADS)

define SIM_ICG_TEXT
// Latch-based model of the kit clock gate, for simulation only
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
endef

.PHONY: sim sim-build $(addprefix sim-,$(SIM_RUNS))

sim: $(SIM_BENCH)
	@failed=0; for run in $(SIM_RUNS); do $(MAKE) --no-print-directory sim-$$run || failed=1; done; exit $$failed

sim-build: $(SIM_BENCH)

$(SIM_DIR)/ICGx1_ASAP7_75t_L.v:
	mkdir -p $(SIM_DIR)
	$(file >$@,$(SIM_ICG_TEXT))

# The kit's fakeram ORs each write into the old word. The copies store the
# written word, as the real macro does.
$(SIM_DIR)/fakeram_%.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_%.v
	mkdir -p $(SIM_DIR)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(SIM_BENCH): $(RTL_FILES) $(SIM_TB_FILES) $(SIM_ICG_MODEL) $(SIM_RAM_MODELS)
	timeout 1200 verilator $(SIM_VERILATOR_FLAGS) --top-module mrt_tb --Mdir $(SIM_DIR)/obj -o mrt_tb \
	  $(RTL_FILES) $(SIM_ICG_MODEL) $(SIM_RAM_MODELS) $(SIM_TB_FILES) > $(SIM_DIR)/build.log 2>&1 \
	  || (grep -m 5 '%Error' $(SIM_DIR)/build.log; exit 1)

# A run passes when its last line before Verilator's own report is BENCH PASS.
$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BENCH)
	@start=$$(date +%s.%N); \
	timeout $(SIM_TIMEOUT) $(SIM_BENCH) +verilator+seed+1 +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	code=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	verdict=$$(grep -v '^- ' $(SIM_DIR)/$*.log | grep -v '^FIGURE ' | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(SIM_DIR)/$*.log; then \
	  printf 'sim-%-14s pass  %6.1f s\n' $* $$seconds; \
	else \
	  printf 'sim-%-14s FAIL  %6.1f s  %s\n' $* $$seconds "$$(grep -m 1 'ERROR\|BENCH FAIL\|%Error' $(SIM_DIR)/$*.log)"; \
	  exit 1; \
	fi

# The bench's check that scan_en stays low, seen to fail: scan_en is raised
# once in the workload run, and the run must stop on it.
.PHONY: sim-scan-en-test
sim-scan-en-test: $(SIM_BENCH)
	@timeout $(SIM_TIMEOUT) $(SIM_BENCH) +verilator+seed+1 +test=workload +period_ns=$(SIM_PERIOD_NS) +force_scan_en \
	  > $(SIM_DIR)/scan_en_test.log 2>&1; \
	if grep -q 'BENCH FAIL: scan_en 1, scan_mode 0 in a functional run' $(SIM_DIR)/scan_en_test.log; then \
	  echo 'sim-scan-en-test    pass  (the raised scan_en stopped the run)'; \
	else \
	  echo 'sim-scan-en-test    FAIL  the raised scan_en did not stop the run'; exit 1; \
	fi
