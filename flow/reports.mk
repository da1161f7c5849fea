# Physical reports of a placed or routed database. Include after flow.mk.
#
#   make report-slvt LEVEL=top
#   make report-window DB=build/mrt_tile/6_final.odb
#   make reports REPORT_STAGE=6_final

REPORT_DIR     = $(MRT_BUILD)/reports
REPORT_SCRIPTS = $(MRT_FLOW_DIR)/reports
REPORT_STAGE  ?= 3_place
REPORT_TIMEOUT ?= 3600

LEVEL ?= $(if $(findstring mrt_top/,$(DB)),top,tile)
LEVEL := $(LEVEL)
DB    ?= $(MRT_BUILD)/mrt_$(LEVEL)/$(REPORT_STAGE).odb

REPORT_CONFIG ?= $(MRT_FLOW_DIR)/mrt_$(LEVEL)/config.mk
REPORT_STEM    = $(LEVEL)_$(basename $(notdir $(DB)))
REPORT_SPEF   ?= $(wildcard $(DB:.odb=.spef))
REPORT_CLOCKS_BUILT = $(if $(filter 1_% 2_% 3_%,$(notdir $(DB))),0,1)

REPORT_LOAD_ENV = MRT_ROOT=$(MRT_ROOT) MRT_OUT=$(REPORT_DIR) MRT_FLOW=1 MRT_INPUT=$(DB) \
  MRT_STAGE=$(REPORT_STEM) MRT_CLOCKS_BUILT=$(REPORT_CLOCKS_BUILT) MRT_SPEF=$(REPORT_SPEF) \
  MRT_VARS=$(if $(filter top,$(LEVEL)),$(TOP_VARS),$(TILE_VARS)) \
  MRT_SDC=$(if $(filter top,$(LEVEL)),$(TOP_SDC),$(TILE_SDC))
REPORT_ENV = MRT_REPORT_DB=$(DB) MRT_REPORT_LEVEL=$(LEVEL) MRT_REPORT_CONFIG=$(REPORT_CONFIG)

# Run one report script and judge its verdict: $(call mrt_report,CHECK,ENV)
# A run passes only when it exits cleanly and its report ends in a PASS
# line with no FAIL line above it.
define mrt_report
	@mkdir -p $(REPORT_DIR)
	@test -f $(DB) || { echo "FAIL $(1): no database $(DB)"; exit 1; }
	@echo "== report-$(1) $(LEVEL) $(DB)"
	@rm -f $(REPORT_DIR)/$(REPORT_STEM)_$(1).rpt; start=$$(date +%s); \
	$(2) MRT_REPORT=$(REPORT_DIR)/$(REPORT_STEM)_$(1).rpt timeout $(REPORT_TIMEOUT) \
	  openroad -exit -no_init -no_splash -threads 2 $(REPORT_SCRIPTS)/$(1).tcl \
	  > $(REPORT_DIR)/$(REPORT_STEM)_$(1).log 2>&1; \
	status=$$?; \
	test -f $(REPORT_DIR)/$(REPORT_STEM)_$(1).rpt && cat $(REPORT_DIR)/$(REPORT_STEM)_$(1).rpt; \
	echo "run time $$(( $$(date +%s) - start )) s, log $(REPORT_DIR)/$(REPORT_STEM)_$(1).log"; \
	if [ $$status -eq 0 ] && tail -n 1 $(REPORT_DIR)/$(REPORT_STEM)_$(1).rpt | grep -q '^PASS $(1)$$' \
	   && ! grep -q '^FAIL' $(REPORT_DIR)/$(REPORT_STEM)_$(1).rpt; then \
	  exit 0; \
	fi; \
	grep -qs '^FAIL' $(REPORT_DIR)/$(REPORT_STEM)_$(1).rpt || \
	  echo "FAIL $(1): openroad exited with $$status, see the log"; \
	exit 1
endef

.PHONY: report-slvt report-utilization report-window reports reports-test

report-slvt:
	$(call mrt_report,slvt,$(REPORT_ENV))

report-utilization:
	$(call mrt_report,utilization,$(REPORT_ENV))

report-window:
	@test "$(LEVEL)" = tile || { echo "FAIL window: the window file is in the tile, not at LEVEL=$(LEVEL)"; exit 1; }
	$(call mrt_report,window,$(REPORT_LOAD_ENV))

# Every report of both levels at REPORT_STAGE. All of them run, and the
# target fails at the end if any failed. Supply drop is sign-off's ir
# check alone: the own static estimate at an input activity of 0.2, which the
# specification does not state, was taken out.
REPORT_RUNS = tile:slvt top:slvt tile:utilization top:utilization tile:window

reports:
	@test "$(origin DB)" != "command line" || { echo "FAIL reports: it takes REPORT_STAGE and no DB"; exit 1; }
	@failed=""; \
	for run in $(REPORT_RUNS); do \
	  $(MAKE) --no-print-directory report-$${run#*:} LEVEL=$${run%:*} REPORT_STAGE=$(REPORT_STAGE) || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "reports failed:$$failed"; exit 1; fi; \
	echo "reports passed"

# Each report must fail on a bad input, made under build/reports/bad:
#   slvt         the placed tile with its LVT cells swapped to SLVT
#   utilization  the top's settings with a channel of 9 um
#   window       the placed tile with the window file's cells renamed away
REPORT_BAD = $(REPORT_DIR)/bad
REPORT_TILE_DB = $(TILE_DIR)/$(REPORT_STAGE).odb
REPORT_TOP_DB  = $(TOP_DIR)/$(REPORT_STAGE).odb

# $(call mrt_expect_fail,TARGET,ARGUMENTS,REPORT,FAIL_LINE)
define mrt_expect_fail
	@if $(MAKE) --no-print-directory $(1) $(2) REPORT_DIR=$(REPORT_BAD); then \
	  echo "FAIL reports-test: $(1) passed a bad input"; exit 1; fi
	@grep -q '^FAIL $(4)' $(REPORT_BAD)/$(3) || { echo "FAIL reports-test: $(1) failed without FAIL $(4)"; exit 1; }
	@echo "reports-test: $(1) fails as it must ($(4))"
endef

reports-test:
	@mkdir -p $(REPORT_BAD)
	MRT_BAD=slvt MRT_BAD_INPUT=$(REPORT_TILE_DB) MRT_BAD_OUTPUT=$(REPORT_BAD)/3_place_slvt.odb \
	  timeout 600 openroad -exit -no_init -no_splash -threads 2 $(REPORT_SCRIPTS)/bad_input.tcl > $(REPORT_BAD)/bad_slvt.log 2>&1
	$(call mrt_expect_fail,report-slvt,LEVEL=tile DB=$(REPORT_BAD)/3_place_slvt.odb,tile_3_place_slvt_slvt.rpt,slvt_share)
	sed 's/^\(export MRT_CHANNEL_UM *= *\).*/\19/' $(TOP_CONFIG) > $(REPORT_BAD)/mrt_top_channel.mk
	@! cmp -s $(TOP_CONFIG) $(REPORT_BAD)/mrt_top_channel.mk
	$(call mrt_expect_fail,report-utilization,LEVEL=top DB=$(REPORT_TOP_DB) REPORT_CONFIG=$(REPORT_BAD)/mrt_top_channel.mk,top_$(REPORT_STAGE)_utilization.rpt,channels)
	MRT_BAD=window MRT_BAD_INPUT=$(REPORT_TILE_DB) MRT_BAD_OUTPUT=$(REPORT_BAD)/3_place_window.odb \
	  timeout 600 openroad -exit -no_init -no_splash -threads 2 $(REPORT_SCRIPTS)/bad_input.tcl > $(REPORT_BAD)/bad_window.log 2>&1
	$(call mrt_expect_fail,report-window,LEVEL=tile DB=$(REPORT_BAD)/3_place_window.odb,tile_3_place_window_window.rpt,window_cells)
	@echo "reports-test passed: every report fails on its bad input"
