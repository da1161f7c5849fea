# Hand-off views of mrt_tile and mrt_top

MRT_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MRT_BUILD ?= $(MRT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

# Inputs. The views read routed databases and sign-off results as they
# stand and never start the flow, so a missing input stops the build.
VIEWS_TILE_DIR       ?= $(MRT_BUILD)/mrt_tile
VIEWS_TILE_GDS       ?= $(VIEWS_TILE_DIR)/6_final.gds
VIEWS_TILE_LEF       ?= $(VIEWS_TILE_DIR)/mrt_tile.lef
VIEWS_TILE_SIGNOFF   ?= $(MRT_BUILD)/signoff/mrt_tile
VIEWS_TOP_DB         ?= $(MRT_BUILD)/mrt_top/6_final.odb
VIEWS_TOP_GDS        ?= $(patsubst %.odb,%.gds,$(VIEWS_TOP_DB))
VIEWS_TOP_SIGNOFF    ?= $(MRT_BUILD)/signoff/mrt_top
VIEWS_TOP_TILE_VIEWS ?= $(VIEWS_TILE_DIR)

VIEWS_DIR      ?= $(MRT_BUILD)/views
VIEWS_RUNS_DIR ?= $(MRT_ROOT)/runs
VIEWS_RUN      ?=
VIEWS_TILE_RUN ?= $(VIEWS_RUN)
VIEWS_TOP_RUN  ?= $(VIEWS_RUN)
VIEWS_THREADS  ?= 2
VIEWS_TIMEOUT  ?= 3600

VIEWS_SCRIPTS  = $(MRT_ROOT)/flow/views
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_OPENROAD = timeout $(VIEWS_TIMEOUT) openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)
VIEWS_LEVELS   = mrt_tile mrt_top
VIEWS_CORNERS  = slow typical fast
VIEWS_MODES    = func shift
VIEWS_SESSIONS = func_slow func_fast shift_slow shift_fast

VIEWS_PROCESS_slow    = SS
VIEWS_PROCESS_typical = TT
VIEWS_PROCESS_fast    = FF

VIEWS_GDS_mrt_tile       = $(VIEWS_TILE_GDS)
VIEWS_GDS_mrt_top        = $(VIEWS_TOP_GDS)
VIEWS_SIGNOFF_mrt_tile   = $(VIEWS_TILE_SIGNOFF)
VIEWS_SIGNOFF_mrt_top    = $(VIEWS_TOP_SIGNOFF)
VIEWS_LEF_INPUT_mrt_tile = $(VIEWS_TILE_LEF)
VIEWS_LEF_INPUT_mrt_top  = $(VIEWS_TOP_DB)
VIEWS_TILE_INPUTS_mrt_top = $(VIEWS_TOP_TILE_VIEWS)/mrt_tile.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP_TILE_VIEWS)/mrt_tile_$(corner).lib)

# Files of a level, relative to VIEWS_DIR: $(call views_files,LEVEL)
views_files = $(1)/$(1).gds $(1)/$(1).lef $(1)/$(1).v \
  $(foreach corner,$(VIEWS_CORNERS),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(1)/$(1)_$(mode).sdc) \
  $(foreach session,$(VIEWS_SESSIONS),$(1)/reports/$(session).rpt)

VIEWS_FILES = $(foreach level,$(VIEWS_LEVELS),$(call views_files,$(level)))

# Constraints of each level: the top's come with its ECO
VIEWS_SDC_mrt_tile = $(MRT_ROOT)/constraints/mrt_tile.sdc
VIEWS_SDC_mrt_top  = $(or $(TOP_SDC),$(MRT_ROOT)/constraints/mrt_top.sdc)

# Settings of a session: $(call views_env,LEVEL,CORNER,SESSION)
views_env = FLOW_HOME=$(FLOW_HOME) VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_WORK=$(VIEWS_WORK)/$(1)/$(3) \
  VIEWS_NETLIST=$(VIEWS_SIGNOFF_$(1))/layout/final.v \
  VIEWS_SPEF=$(VIEWS_SIGNOFF_$(1))/parasitics/$(VIEWS_PROCESS_$(2)).spef \
  VIEWS_SDC=$(VIEWS_SDC_$(1)) \
  VIEWS_TILE_LEF=$(VIEWS_TOP_TILE_VIEWS)/mrt_tile.lef VIEWS_TILE_LIB=$(VIEWS_TOP_TILE_VIEWS)/mrt_tile_$(2).lib

# One OpenROAD session: $(call views_session,LEVEL,SESSION,SCRIPT,SETTINGS)
define views_session
@mkdir -p $(VIEWS_WORK)/$(1)
@echo "views: $(1) $(2)"
@$(4) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/$(3) > $(VIEWS_WORK)/$(1)/$(2).log 2>&1 \
  || { tail -5 $(VIEWS_WORK)/$(1)/$(2).log; echo "views: $(1) $(2) failed, see $(VIEWS_WORK)/$(1)/$(2).log"; exit 1; }
endef

define views_level
VIEWS_OUT_$(1) = $(VIEWS_DIR)/$(1)
VIEWS_STAMP_$(1) = $(VIEWS_WORK)/$(1).inputs
VIEWS_INPUTS_$(1) = $(VIEWS_GDS_$(1)) $(VIEWS_LEF_INPUT_$(1)) $(VIEWS_SIGNOFF_$(1))/layout/final.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF_$(1))/parasitics/$(VIEWS_PROCESS_$(corner)).spef) \
  $(VIEWS_SDC_$(1)) $(VIEWS_TILE_INPUTS_$(1))

# The stamp is rewritten only when the content of an input changes.
$(VIEWS_WORK)/$(1).inputs: FORCE
	@test -s $(VIEWS_SIGNOFF_$(1))/layout/final.v \
	  || { echo "views: no sign-off netlist $(VIEWS_SIGNOFF_$(1))/layout/final.v, run signoff on $(1) first"; exit 1; }
	@missing=0; for file in $$(VIEWS_INPUTS_$(1)); do \
	  test -s $$$$file || { echo "views: missing or empty input of $(1): $$$$file"; missing=1; }; \
	done; test $$$$missing -eq 0
	@mkdir -p $$(@D)
	@sha256sum $$(VIEWS_INPUTS_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views: inputs of $(1) changed"; fi

$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_WORK)/$(1).inputs
	@mkdir -p $$(@D)
	cp $(VIEWS_GDS_$(1)) $$@

$(VIEWS_DIR)/$(1)/$(1).v: $(VIEWS_WORK)/$(1).inputs
	@mkdir -p $$(@D)
	cp $(VIEWS_SIGNOFF_$(1))/layout/final.v $$@

$(VIEWS_DIR)/$(1)/$(1)_%.spef: $(VIEWS_WORK)/$(1).inputs
	@mkdir -p $$(@D)
	cp $(VIEWS_SIGNOFF_$(1))/parasitics/$$(VIEWS_PROCESS_$$*).spef $$@

$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(VIEWS_WORK)/$(1).inputs $(VIEWS_SCRIPTS)/load.tcl $(VIEWS_SCRIPTS)/liberty.tcl
	@mkdir -p $$(@D)
	$$(call views_session,$(1),liberty_$$*,liberty.tcl,$$(call views_env,$(1),$$*,liberty_$$*) VIEWS_LIBERTY=$$@)

.PHONY: views-$(1)
views-$(1): $(addprefix $(VIEWS_DIR)/,$(call views_files,$(1)))
endef

# Setup and hold of a mode at SS and at FF. The SS session also writes the
# mode's resolved constraints: $(call views_timing,LEVEL,MODE)
define views_timing
$(VIEWS_DIR)/$(1)/reports/$(2)_slow.rpt $(VIEWS_DIR)/$(1)/$(1)_$(2).sdc &: \
  $(VIEWS_WORK)/$(1).inputs $(VIEWS_SCRIPTS)/load.tcl $(VIEWS_SCRIPTS)/timing.tcl
	@mkdir -p $(VIEWS_DIR)/$(1)/reports
	$$(call views_session,$(1),$(2)_slow,timing.tcl,$$(call views_env,$(1),slow,$(2)_slow) VIEWS_MODE=$(2) \
	  VIEWS_REPORT=$(VIEWS_DIR)/$(1)/reports/$(2)_slow.rpt VIEWS_SDC_OUT=$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc)

$(VIEWS_DIR)/$(1)/reports/$(2)_fast.rpt: $(VIEWS_WORK)/$(1).inputs $(VIEWS_SCRIPTS)/load.tcl $(VIEWS_SCRIPTS)/timing.tcl
	@mkdir -p $$(@D)
	$$(call views_session,$(1),$(2)_fast,timing.tcl,$$(call views_env,$(1),fast,$(2)_fast) VIEWS_MODE=$(2) VIEWS_REPORT=$$@)
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_timing,$(level),$(mode)))))

$(VIEWS_DIR)/mrt_tile/mrt_tile.lef: $(VIEWS_WORK)/mrt_tile.inputs
	@mkdir -p $(@D)
	cp $(VIEWS_TILE_LEF) $@

$(VIEWS_DIR)/mrt_top/mrt_top.lef: $(VIEWS_WORK)/mrt_top.inputs $(VIEWS_SCRIPTS)/abstract.tcl
	@mkdir -p $(@D)
	$(call views_session,mrt_top,abstract,abstract.tcl,VIEWS_DB=$(VIEWS_TOP_DB) VIEWS_LEF=$@)

.PHONY: views views-test views-excerpts FORCE
FORCE:

# Every expected file must be there and not empty before the manifest is written.
views: views-mrt_tile views-mrt_top
	$(PYTHON) $(VIEWS_SCRIPTS)/manifest.py --root $(VIEWS_DIR) --manifest $(VIEWS_DIR)/MANIFEST $(VIEWS_FILES)

# The check must pass on the views, and fail on a copy of them with one
# Liberty view emptied and one SPEF missing.
VIEWS_TEST = $(VIEWS_WORK)/test

views-test:
	$(PYTHON) $(VIEWS_SCRIPTS)/manifest.py --root $(VIEWS_DIR) $(VIEWS_FILES)
	@rm -rf $(VIEWS_TEST)
	@for file in $(VIEWS_FILES); do \
	  mkdir -p $(VIEWS_TEST)/$$(dirname $$file); ln -s $(VIEWS_DIR)/$$file $(VIEWS_TEST)/$$file; \
	done
	rm $(VIEWS_TEST)/mrt_tile/mrt_tile_fast.lib $(VIEWS_TEST)/mrt_top/mrt_top_typical.spef
	touch $(VIEWS_TEST)/mrt_tile/mrt_tile_fast.lib
	$(PYTHON) $(VIEWS_SCRIPTS)/manifest.py --root $(VIEWS_TEST) $(VIEWS_FILES) > $(VIEWS_TEST).log 2>&1; test $$? -eq 1
	grep -qx 'views: empty mrt_tile/mrt_tile_fast.lib' $(VIEWS_TEST).log
	grep -qx 'views: missing mrt_top/mrt_top_typical.spef' $(VIEWS_TEST).log
	@echo "the views check fails on an empty Liberty view and on a missing SPEF"

# Timing excerpts for runs/, named by the runs that built the databases
views-excerpts:
	@test -n "$(VIEWS_TILE_RUN)" -a -n "$(VIEWS_TOP_RUN)" \
	  || { echo "views: name the runs, for example VIEWS_TILE_RUN='tile 7' VIEWS_TOP_RUN='top 9'"; exit 1; }
	$(PYTHON) $(VIEWS_SCRIPTS)/excerpt.py --level mrt_tile --run "$(VIEWS_TILE_RUN)" \
	  --reports $(VIEWS_DIR)/mrt_tile/reports --output $(VIEWS_RUNS_DIR)/timing_mrt_tile.rst
	$(PYTHON) $(VIEWS_SCRIPTS)/excerpt.py --level mrt_top --run "$(VIEWS_TOP_RUN)" \
	  --reports $(VIEWS_DIR)/mrt_top/reports --output $(VIEWS_RUNS_DIR)/timing_mrt_top.rst
