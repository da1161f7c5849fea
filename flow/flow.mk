# Physical flow for mrt_tile and mrt_top

MRT_FLOW_MK := $(lastword $(MAKEFILE_LIST))
MRT_ROOT  ?= $(abspath $(dir $(MRT_FLOW_MK))..)
MRT_BUILD ?= $(MRT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow

MRT_FLOW_DIR    = $(MRT_ROOT)/flow
MRT_SCRIPTS     = $(MRT_FLOW_DIR)/scripts
MRT_TIMEOUT     ?= 7200
# Threads of each OpenROAD stage. The router gives the same result again
# only at the same thread count, so a release run keeps this figure.
MRT_THREADS     ?= 12
MRT_OPENROAD    = timeout $(MRT_TIMEOUT) openroad -exit -no_init -no_splash -threads $(MRT_THREADS)

# $(call mrt_run,OUT_DIR,STAGE,SCRIPT)
mrt_run = MRT_STAGE=$(2) $(MRT_OPENROAD) -log $(1)/$(2).log $(MRT_SCRIPTS)/$(3)

# The platform assigns DONT_USE_CELLS itself, so our list goes on the
# command line. DFFHQx4 has no scan twin, and ICGx1 stays free because the
# RTL instantiates it. RVT cells serve only as the ports' driving cell.
MRT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICGx2* ICGx3* ICGx4* ICGx5* *_ASAP7_75t_R

# Run ORFS for one level: $(call mrt_orfs,LEVEL,TARGETS)
mrt_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MRT_FLOW_DIR)/$(1)/config.mk WORK_HOME=$(MRT_DIR_$(1))/orfs \
  MRT_ROOT=$(MRT_ROOT) MRT_BUILD=$(MRT_BUILD) MRT_RTL_DIR=$(MRT_RTL_DIR_$(1)) MRT_SDC_FILE=$(MRT_SDC_$(1)) \
  DONT_USE_CELLS='$(MRT_DONT_USE)' $(2)

# Input hashes. A stage reruns when the content of its inputs changes,
# never on a date alone: the hash file is rewritten only when it differs.
# $(call mrt_hash,HASH_FILE,INPUT_FILES,EXTRA_TEXT)
define mrt_hash
	@mkdir -p $(dir $(1))
	@{ for file in $(2); do sha256sum $$file; done; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

.PHONY: FORCE
FORCE:

MRT_SYNTH_VARS = ^set env\((DESIGN_NAME|VERILOG_[A-Z_]*|SYNTH_[A-Z_]*|ABC_[A-Z_]*|ADDER_MAP_FILE|LATCH_MAP_FILE|CLKGATE_MAP_FILE|DONT_USE_CELLS|LIB_FILES|ADDITIONAL_LIBS|DFF_LIB_FILE|TIE[A-Z]*_CELL_AND_PORT|MIN_BUF_CELL_AND_PORTS)\)

MRT_RTL_DIR   ?= $(MRT_ROOT)/rtl
MRT_RTL_FILES  = $(sort $(wildcard $(MRT_RTL_DIR)/*.sv))

# The top's ECO, whose patch changes the top's RTL, bench and constraints
# in a copy of the frozen sources. The frozen top is built with MRT_TOP_ECO
# empty. The tile is the same in both.
MRT_TOP_ECO  ?= ahb_crossing
MRT_ECO_TREE  = $(MRT_BUILD)/eco/$(MRT_TOP_ECO)

.PHONY: eco-tree
eco-tree:
ifneq ($(MRT_TOP_ECO),)
	cd $(MRT_ROOT) && eco/apply.sh $(MRT_TOP_ECO) $(patsubst $(MRT_ROOT)/%,%,$(MRT_ECO_TREE))
endif

# ---------------------------------------------------------------- tile
TILE_DIR    = $(MRT_BUILD)/mrt_tile
MRT_DIR_mrt_tile     = $(TILE_DIR)
MRT_RTL_DIR_mrt_tile = $(MRT_RTL_DIR)
MRT_SDC_mrt_tile     = $(TILE_SDC)
TILE_CONFIG = $(MRT_FLOW_DIR)/mrt_tile/config.mk
TILE_SDC    = $(MRT_ROOT)/constraints/mrt_tile.sdc
TILE_ORFS   = $(TILE_DIR)/orfs/results/asap7/mrt_tile/base
TILE_VARS   = $(TILE_DIR)/orfs/objects/asap7/mrt_tile/base/vars.tcl
TILE_STAGE_FILES = $(MRT_SCRIPTS)/load.tcl $(MRT_SCRIPTS)/checks.tcl $(TILE_SDC) $(TILE_CONFIG) $(TILE_VARS)
TILE_ENV    = MRT_ROOT=$(MRT_ROOT) MRT_VARS=$(TILE_VARS) MRT_OUT=$(TILE_DIR) MRT_SDC=$(TILE_SDC) MRT_FLOW=1

.PHONY: tile-synth tile-scan tile-floorplan tile-pdn tile-global-place tile-place tile-stitch tile-abstract

tile-synth: $(TILE_DIR)/1_synth.v
tile-scan: $(TILE_DIR)/2_1_scan.odb
tile-floorplan: $(TILE_DIR)/2_2_floorplan.odb
tile-pdn: $(TILE_DIR)/2_3_pdn.odb
tile-global-place: $(TILE_DIR)/3_1_global_place.odb
tile-place: $(TILE_DIR)/3_place.odb
tile-stitch: $(TILE_DIR)/3_2_scan.odb

$(TILE_DIR)/0_vars.hash: FORCE
	$(call mrt_hash,$@,$(TILE_CONFIG),$(MRT_DONT_USE) $(MRT_RTL_DIR) $(MRT_BUILD))

$(TILE_VARS): $(TILE_DIR)/0_vars.hash
	rm -f $(TILE_VARS)
	$(call mrt_orfs,mrt_tile,vars)

# Synthesis reruns on a change of the RTL or of a setting that synthesis reads.
$(TILE_DIR)/1_synth.hash: $(TILE_VARS) FORCE
	@grep -E '$(MRT_SYNTH_VARS)' $(TILE_VARS) > $(TILE_DIR)/1_synth.vars
	$(call mrt_hash,$@,$(MRT_RTL_FILES) $(TILE_DIR)/1_synth.vars,)

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/1_synth.hash
	$(call mrt_orfs,mrt_tile,do-yosys-canonicalize do-yosys)
	cp $(TILE_ORFS)/1_2_yosys.v $@
	cp $(TILE_DIR)/orfs/reports/asap7/mrt_tile/base/synth_stat.txt $(TILE_DIR)/1_synth.rpt

$(TILE_DIR)/2_1_scan.hash: $(TILE_DIR)/1_synth.v FORCE
	$(call mrt_hash,$@,$< $(TILE_STAGE_FILES) $(MRT_SCRIPTS)/scan_swap.tcl,)

$(TILE_DIR)/2_1_scan.odb: $(TILE_DIR)/2_1_scan.hash
	$(TILE_ENV) MRT_INPUT=$(TILE_DIR)/1_synth.v $(call mrt_run,$(TILE_DIR),2_1_scan,scan_swap.tcl)

$(TILE_DIR)/2_2_floorplan.hash: $(TILE_DIR)/2_1_scan.odb FORCE
	$(call mrt_hash,$@,$< $(TILE_STAGE_FILES) $(MRT_SCRIPTS)/floorplan.tcl $(MRT_SCRIPTS)/pins.tcl,)

$(TILE_DIR)/2_2_floorplan.odb: $(TILE_DIR)/2_2_floorplan.hash
	$(TILE_ENV) MRT_INPUT=$(TILE_DIR)/2_1_scan.odb $(call mrt_run,$(TILE_DIR),2_2_floorplan,floorplan.tcl)

$(TILE_DIR)/2_3_pdn.hash: $(TILE_DIR)/2_2_floorplan.odb FORCE
	$(call mrt_hash,$@,$< $(TILE_STAGE_FILES) $(MRT_SCRIPTS)/pdn.tcl,)

$(TILE_DIR)/2_3_pdn.odb: $(TILE_DIR)/2_3_pdn.hash
	$(TILE_ENV) MRT_INPUT=$(TILE_DIR)/2_2_floorplan.odb $(call mrt_run,$(TILE_DIR),2_3_pdn,pdn.tcl)

$(TILE_DIR)/3_1_global_place.hash: $(TILE_DIR)/2_3_pdn.odb FORCE
	$(call mrt_hash,$@,$< $(TILE_STAGE_FILES) $(MRT_SCRIPTS)/global_place.tcl,)

$(TILE_DIR)/3_1_global_place.odb: $(TILE_DIR)/3_1_global_place.hash
	$(TILE_ENV) MRT_INPUT=$(TILE_DIR)/2_3_pdn.odb $(call mrt_run,$(TILE_DIR),3_1_global_place,global_place.tcl)

$(TILE_DIR)/3_place.hash: $(TILE_DIR)/3_1_global_place.odb FORCE
	$(call mrt_hash,$@,$< $(TILE_STAGE_FILES) $(MRT_SCRIPTS)/place.tcl,)

$(TILE_DIR)/3_place.odb: $(TILE_DIR)/3_place.hash
	$(TILE_ENV) MRT_INPUT=$(TILE_DIR)/3_1_global_place.odb $(call mrt_run,$(TILE_DIR),3_place,place.tcl)

$(TILE_DIR)/3_2_scan.hash: $(TILE_DIR)/3_place.odb FORCE
	$(call mrt_hash,$@,$< $(TILE_STAGE_FILES) $(MRT_SCRIPTS)/scan_stitch.tcl,)

$(TILE_DIR)/3_2_scan.odb: $(TILE_DIR)/3_2_scan.hash
	$(TILE_ENV) MRT_INPUT=$(TILE_DIR)/3_place.odb $(call mrt_run,$(TILE_DIR),3_2_scan,scan_stitch.tcl)

# Back-end stages of either level: $(call mrt_back_stage,DIR,ENV,STAGE,INPUT,SCRIPT)
define mrt_back_stage
$(1)/$(3).hash: $(1)/$(4).odb FORCE
	$$(call mrt_hash,$$@,$$< $(5),)

$(1)/$(3).odb: $(1)/$(3).hash
	$(2) MRT_INPUT=$(1)/$(4).odb $$(call mrt_run,$(1),$(3),$(notdir $(firstword $(5))))
endef

# GDS by the ORFS merge, from the DEF placed among its results so that the
# KLayout technology finds the LEFs: $(call mrt_gds,DIR,LEVEL,ORFS_RESULTS)
define mrt_gds
$(1)/6_final.gds: $(1)/6_final.odb
	cp $(1)/6_final.def $(3)/6_final.def
	$$(call mrt_orfs,$(2),do-gds)
	cp $(3)/6_final.gds $$@
endef

TILE_BACKEND  = $(MRT_FLOW_DIR)/mrt_tile/backend.tcl
TILE_BACK_ENV = $(TILE_ENV) MRT_BACKEND=$(TILE_BACKEND)
TILE_BACK_FILES = $(TILE_STAGE_FILES) $(TILE_BACKEND)

$(eval $(call mrt_back_stage,$(TILE_DIR),$(TILE_BACK_ENV) MRT_CLOCKS_BUILT=0,4_cts,3_2_scan,$(MRT_SCRIPTS)/cts.tcl $(TILE_BACK_FILES)))
$(eval $(call mrt_back_stage,$(TILE_DIR),$(TILE_BACK_ENV) MRT_CLOCKS_BUILT=1,5_1_grt,4_cts,$(MRT_SCRIPTS)/global_route.tcl $(TILE_BACK_FILES)))
$(eval $(call mrt_back_stage,$(TILE_DIR),$(TILE_BACK_ENV) MRT_CLOCKS_BUILT=1,5_2_route,5_1_grt,$(MRT_SCRIPTS)/detail_route.tcl $(TILE_BACK_FILES)))
$(eval $(call mrt_back_stage,$(TILE_DIR),$(TILE_BACK_ENV) MRT_CLOCKS_BUILT=1,6_final,5_2_route,$(MRT_SCRIPTS)/final.tcl $(TILE_BACK_FILES)))
$(eval $(call mrt_gds,$(TILE_DIR),mrt_tile,$(TILE_ORFS)))

.PHONY: tile-cts tile-grt tile-route tile-final tile-gds
tile-cts: $(TILE_DIR)/4_cts.odb
tile-grt: $(TILE_DIR)/5_1_grt.odb
tile-route: $(TILE_DIR)/5_2_route.odb
tile-final: $(TILE_DIR)/6_final.odb
tile-gds: $(TILE_DIR)/6_final.gds

# Tile views. Each corner is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output. The
# SDC is read without a driving cell, which would otherwise be counted into
# every arc of the view.
TILE_VIEWS = $(TILE_DIR)/mrt_tile.lef $(TILE_DIR)/mrt_tile_slow.lib $(TILE_DIR)/mrt_tile_fast.lib \
             $(TILE_DIR)/mrt_tile_typical.lib
TILE_VIEW_ENV = $(TILE_BACK_ENV) MRT_CLOCKS_BUILT=1 MRT_ABSTRACT=1 MRT_INPUT=$(TILE_DIR)/6_final.odb \
  MRT_SPEF=$(TILE_DIR)/6_final.spef

tile-abstract: $(TILE_VIEWS)

$(TILE_DIR)/7_abstract.hash: $(TILE_DIR)/6_final.odb FORCE
	$(call mrt_hash,$@,$< $(TILE_DIR)/6_final.spef $(TILE_BACK_FILES) $(MRT_SCRIPTS)/abstract.tcl,)

$(TILE_VIEWS) &: $(TILE_DIR)/7_abstract.hash
	$(TILE_VIEW_ENV) MRT_CORNER=slow $(call mrt_run,$(TILE_DIR),7_abstract_slow,abstract.tcl)
	$(TILE_VIEW_ENV) MRT_CORNER=fast $(call mrt_run,$(TILE_DIR),7_abstract_fast,abstract.tcl)
	$(TILE_VIEW_ENV) MRT_CORNER=typical $(call mrt_run,$(TILE_DIR),7_abstract_typical,abstract.tcl)

# ---------------------------------------------------------------- top
TOP_DIR    = $(MRT_BUILD)/mrt_top
TOP_CONFIG = $(MRT_FLOW_DIR)/mrt_top/config.mk
MRT_TOP_SOURCES = $(if $(MRT_TOP_ECO),$(MRT_ECO_TREE),$(MRT_ROOT))
MRT_TOP_RTL_DIR = $(MRT_TOP_SOURCES)/rtl
MRT_TOP_RTL_FILES = $(patsubst $(MRT_RTL_DIR)/%,$(MRT_TOP_RTL_DIR)/%,$(MRT_RTL_FILES))
TOP_SDC    = $(MRT_TOP_SOURCES)/constraints/mrt_top.sdc
MRT_DIR_mrt_top     = $(TOP_DIR)
MRT_RTL_DIR_mrt_top = $(MRT_TOP_RTL_DIR)
MRT_SDC_mrt_top     = $(TOP_SDC)
TOP_ORFS   = $(TOP_DIR)/orfs/results/asap7/mrt_top/base
TOP_VARS   = $(TOP_DIR)/orfs/objects/asap7/mrt_top/base/vars.tcl
TOP_STAGE_FILES = $(MRT_SCRIPTS)/load.tcl $(MRT_SCRIPTS)/checks.tcl $(TOP_SDC) $(TOP_CONFIG) $(TOP_VARS)
TOP_ENV    = MRT_ROOT=$(MRT_ROOT) MRT_VARS=$(TOP_VARS) MRT_OUT=$(TOP_DIR) MRT_SDC=$(TOP_SDC) MRT_FLOW=1

.PHONY: top-synth top-scan top-floorplan top-pdn top-global-place top-place

top-synth: $(TOP_DIR)/1_synth.v
top-scan: $(TOP_DIR)/2_1_scan.odb
top-floorplan: $(TOP_DIR)/2_2_floorplan.odb
top-pdn: $(TOP_DIR)/2_3_pdn.odb
top-global-place: $(TOP_DIR)/3_1_global_place.odb
top-place: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/0_vars.hash: eco-tree FORCE
	$(call mrt_hash,$@,$(TOP_CONFIG),$(MRT_DONT_USE) $(MRT_TOP_RTL_DIR) $(TOP_SDC) $(MRT_BUILD))

$(TOP_VARS): $(TOP_DIR)/0_vars.hash
	rm -f $(TOP_VARS)
	$(call mrt_orfs,mrt_top,vars)

$(TOP_DIR)/1_synth.hash: $(TOP_VARS) FORCE
	@grep -E '$(MRT_SYNTH_VARS)' $(TOP_VARS) > $(TOP_DIR)/1_synth.vars
	$(call mrt_hash,$@,$(MRT_TOP_RTL_FILES) $(TOP_DIR)/1_synth.vars,)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.hash
	$(call mrt_orfs,mrt_top,do-yosys-canonicalize do-yosys)
	@# The black-boxed tiles keep their parameter values, which the netlist
	@# reader refuses. The hardened tile has the same values built in.
	perl -0pe 's/\bmrt_tile\s+#\(.*?\)\s*(\\g_lane)/mrt_tile $$1/gs' $(TOP_ORFS)/1_2_yosys.v > $@
	cp $(TOP_DIR)/orfs/reports/asap7/mrt_top/base/synth_stat.txt $(TOP_DIR)/1_synth.rpt

# The top reads the tile views from the scan stage on, when the netlist is
# first linked. With TOP_TILE_PREREQ empty, the top takes the views as they
# stand instead of bringing the tile up to date first.
TOP_TILE_PREREQ ?= $(TILE_VIEWS)

$(TOP_DIR)/2_1_scan.hash: $(TOP_DIR)/1_synth.v $(TOP_TILE_PREREQ) FORCE
	$(call mrt_hash,$@,$< $(TILE_VIEWS) $(TOP_STAGE_FILES) $(MRT_SCRIPTS)/scan_swap.tcl,)

$(TOP_DIR)/2_1_scan.odb: $(TOP_DIR)/2_1_scan.hash
	$(TOP_ENV) MRT_INPUT=$(TOP_DIR)/1_synth.v $(call mrt_run,$(TOP_DIR),2_1_scan,scan_swap.tcl)

$(TOP_DIR)/2_2_floorplan.hash: $(TOP_DIR)/2_1_scan.odb FORCE
	$(call mrt_hash,$@,$< $(TOP_STAGE_FILES) $(MRT_SCRIPTS)/top_floorplan.tcl $(MRT_SCRIPTS)/pins.tcl,)

$(TOP_DIR)/2_2_floorplan.odb: $(TOP_DIR)/2_2_floorplan.hash
	$(TOP_ENV) MRT_INPUT=$(TOP_DIR)/2_1_scan.odb $(call mrt_run,$(TOP_DIR),2_2_floorplan,top_floorplan.tcl)

$(TOP_DIR)/2_3_pdn.hash: $(TOP_DIR)/2_2_floorplan.odb FORCE
	$(call mrt_hash,$@,$< $(TOP_STAGE_FILES) $(MRT_SCRIPTS)/top_pdn.tcl,)

$(TOP_DIR)/2_3_pdn.odb: $(TOP_DIR)/2_3_pdn.hash
	$(TOP_ENV) MRT_INPUT=$(TOP_DIR)/2_2_floorplan.odb $(call mrt_run,$(TOP_DIR),2_3_pdn,top_pdn.tcl)

$(TOP_DIR)/3_1_global_place.hash: $(TOP_DIR)/2_3_pdn.odb FORCE
	$(call mrt_hash,$@,$< $(TOP_STAGE_FILES) $(MRT_SCRIPTS)/global_place.tcl,)

$(TOP_DIR)/3_1_global_place.odb: $(TOP_DIR)/3_1_global_place.hash
	$(TOP_ENV) MRT_INPUT=$(TOP_DIR)/2_3_pdn.odb $(call mrt_run,$(TOP_DIR),3_1_global_place,global_place.tcl)

$(TOP_DIR)/3_place.hash: $(TOP_DIR)/3_1_global_place.odb FORCE
	$(call mrt_hash,$@,$< $(TOP_STAGE_FILES) $(MRT_SCRIPTS)/place.tcl,)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.hash
	$(TOP_ENV) MRT_INPUT=$(TOP_DIR)/3_1_global_place.odb $(call mrt_run,$(TOP_DIR),3_place,place.tcl)

$(TOP_DIR)/3_2_scan.hash: $(TOP_DIR)/3_place.odb FORCE
	$(call mrt_hash,$@,$< $(TOP_STAGE_FILES) $(MRT_SCRIPTS)/scan_stitch.tcl,)

$(TOP_DIR)/3_2_scan.odb: $(TOP_DIR)/3_2_scan.hash
	$(TOP_ENV) MRT_INPUT=$(TOP_DIR)/3_place.odb $(call mrt_run,$(TOP_DIR),3_2_scan,scan_stitch.tcl)

TOP_BACKEND  = $(MRT_FLOW_DIR)/mrt_top/backend.tcl
TOP_BACK_ENV = $(TOP_ENV) MRT_BACKEND=$(TOP_BACKEND)
TOP_BACK_FILES = $(TOP_STAGE_FILES) $(TOP_BACKEND)

$(eval $(call mrt_back_stage,$(TOP_DIR),$(TOP_BACK_ENV) MRT_CLOCKS_BUILT=0,4_cts,3_2_scan,$(MRT_SCRIPTS)/cts.tcl $(MRT_SCRIPTS)/top_clock.tcl $(TOP_BACK_FILES)))
$(eval $(call mrt_back_stage,$(TOP_DIR),$(TOP_BACK_ENV) MRT_CLOCKS_BUILT=1,5_1_grt,4_cts,$(MRT_SCRIPTS)/global_route.tcl $(TOP_BACK_FILES)))
$(eval $(call mrt_back_stage,$(TOP_DIR),$(TOP_BACK_ENV) MRT_CLOCKS_BUILT=1,5_2_route,5_1_grt,$(MRT_SCRIPTS)/detail_route.tcl $(TOP_BACK_FILES)))
# The post-route ECO on parasitics extracted from the routed database: hold
# at FF to the ECO margin, slew and capacitance, then an ECO route. A routed
# database that needs none of it passes unchanged. Final reads its result.
# MRT_ECO_PINS lists pins whose nets lose their wires ahead of the ECO route.
# MRT_ECO_SETTINGS names the level's ECO settings, the clock balance that
# comes first among them.
TOP_ECO_PINS = $(MRT_FLOW_DIR)/mrt_top/eco_pins.txt
TOP_ECO_SETTINGS = $(MRT_FLOW_DIR)/mrt_top/eco.tcl
$(eval $(call mrt_back_stage,$(TOP_DIR),$(TOP_BACK_ENV) MRT_CLOCKS_BUILT=1 MRT_ECO_PINS=$(TOP_ECO_PINS) MRT_ECO_SETTINGS=$(TOP_ECO_SETTINGS),5_3_eco,5_2_route,$(MRT_SCRIPTS)/eco.tcl $(TOP_BACK_FILES) $(TOP_ECO_PINS) $(TOP_ECO_SETTINGS) $(MRT_SCRIPTS)/eco_clock.tcl $(MRT_SCRIPTS)/top_clock.tcl))
# The ECO route may run twice: it starts again when the router stops on a
# pin without an access point (DRT-1231). In run "top 14" the first attempt
# stopped after 52 minutes and the second's first pass took 31, and the
# stage limit of 2 hours ended it, so this stage gets 4 hours.
$(TOP_DIR)/5_3_eco.odb: private MRT_TIMEOUT = 14400
# Hold measured again on the ECO route's wires and repaired where it fell
# under the second stage's margin, with only the changed nets routed again
# (the same script, the settings in TOP_HOLD_SETTINGS).
TOP_HOLD_SETTINGS = $(MRT_FLOW_DIR)/mrt_top/eco_hold.tcl
$(eval $(call mrt_back_stage,$(TOP_DIR),$(TOP_BACK_ENV) MRT_CLOCKS_BUILT=1 MRT_ECO_PINS=$(TOP_ECO_PINS) MRT_ECO_SETTINGS=$(TOP_HOLD_SETTINGS),5_4_hold,5_3_eco,$(MRT_SCRIPTS)/eco.tcl $(TOP_BACK_FILES) $(TOP_ECO_PINS) $(TOP_HOLD_SETTINGS)))
$(TOP_DIR)/5_4_hold.odb: private MRT_TIMEOUT = 14400
$(eval $(call mrt_back_stage,$(TOP_DIR),$(TOP_BACK_ENV) MRT_CLOCKS_BUILT=1,6_final,5_4_hold,$(MRT_SCRIPTS)/final.tcl $(TOP_BACK_FILES)))
$(eval $(call mrt_gds,$(TOP_DIR),mrt_top,$(TOP_ORFS)))

.PHONY: top-stitch top-cts top-grt top-route top-eco top-hold top-final top-gds
top-stitch: $(TOP_DIR)/3_2_scan.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-eco: $(TOP_DIR)/5_3_eco.odb
top-hold: $(TOP_DIR)/5_4_hold.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

# The top's GDS takes the tile's in place of its abstract.
$(TOP_DIR)/6_final.gds: $(if $(TOP_TILE_PREREQ),$(TILE_DIR)/6_final.gds)

# Every level to GDS
.PHONY: layout
layout: tile-gds tile-abstract top-gds

# The frozen top's floorplan, from which the ECO's sign-off checks that the
# ports, pins and outline stayed. It takes the tile's views as they stand.
.PHONY: top-frozen-floorplan
top-frozen-floorplan: tile-abstract
	$(MAKE) --no-print-directory -C $(MRT_ROOT) top-floorplan MRT_TOP_ECO= TOP_DIR=$(MRT_BUILD)/mrt_top_frozen \
	  TOP_TILE_PREREQ=

# ---------------------------------------------------------------- checks
MRT_CHECK = timeout 600 openroad -exit -no_init -no_splash -threads 2 $(MRT_FLOW_DIR)/check_floorplan.tcl

.PHONY: tile-ci tile-check-floorplan top-check-floorplan check-floorplan-test

# CI: the tile through global placement, whose stages stop on an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an open supply pin, then the floorplan and scan targets.
tile-ci: tile-global-place tile-check-floorplan

tile-check-floorplan: $(TILE_DIR)/3_1_global_place.odb
	MRT_CHECK_LEVEL=tile MRT_CHECK_DB=$< MRT_CHECK_CONFIG=$(TILE_CONFIG) $(MRT_CHECK)

# The keep-outs are judged after legalization, since global placement
# ignores them.
top-check-floorplan: $(TOP_DIR)/3_place.odb
	MRT_CHECK_LEVEL=top MRT_CHECK_DB=$< MRT_CHECK_CONFIG=$(TOP_CONFIG) $(MRT_CHECK)

# The check must fail on settings that put the sample lane on the north edge.
check-floorplan-test: $(TILE_DIR)/3_1_global_place.odb
	@mkdir -p $(MRT_BUILD)/flow
	sed 's/^\(  \)S\(:[0-9.]*:[0-9.]*:smp_valid\)/\1N\2/' $(TILE_CONFIG) > $(MRT_BUILD)/flow/bad_pin_side.mk
	@! cmp -s $(TILE_CONFIG) $(MRT_BUILD)/flow/bad_pin_side.mk
	MRT_CHECK_LEVEL=tile MRT_CHECK_DB=$< MRT_CHECK_CONFIG=$(MRT_BUILD)/flow/bad_pin_side.mk $(MRT_CHECK) \
	  > $(MRT_BUILD)/flow/bad_pin_side.log 2>&1; test $$? -eq 1
	grep -q '^FAIL pin_settings' $(MRT_BUILD)/flow/bad_pin_side.log
	@echo "check_floorplan rejects a pin group on the wrong side"
