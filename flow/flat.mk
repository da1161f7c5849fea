# Flat timing of mrt_top with the tile's netlist in every copy

MRT_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MRT_BUILD ?= $(MRT_ROOT)/build
FLAT_DIR  ?= $(MRT_BUILD)/flat

# Routed netlists and parasitics from the sign-off runs. The defaults are
# set for these targets only, since other fragments give TILE_NETLIST
# defaults of their own.
FLAT_TARGETS = flat-timing flat-timing-test
$(FLAT_TARGETS): TOP_NETLIST    ?= $(MRT_BUILD)/signoff/mrt_top/layout/final.v
$(FLAT_TARGETS): TILE_NETLIST   ?= $(MRT_BUILD)/signoff/mrt_tile/layout/final.v
$(FLAT_TARGETS): TOP_SPEF_slow  ?= $(MRT_BUILD)/signoff/mrt_top/parasitics/SS.spef
$(FLAT_TARGETS): TOP_SPEF_fast  ?= $(MRT_BUILD)/signoff/mrt_top/parasitics/FF.spef
$(FLAT_TARGETS): TILE_SPEF_slow ?= $(MRT_BUILD)/signoff/mrt_tile/parasitics/SS.spef
$(FLAT_TARGETS): TILE_SPEF_fast ?= $(MRT_BUILD)/signoff/mrt_tile/parasitics/FF.spef

# FLAT_NO_PARASITICS=1 times the netlists without SPEF and with ideal
# clocks, as on the placed netlists before the clock tree is built.
FLAT_NO_PARASITICS ?= 0
FLAT_SESSIONS      ?= func:slow func:fast shift:slow shift:fast

FLAT_SCRIPTS = $(MRT_ROOT)/flow/flat
FLAT_INPUTS  = FLAT_TOP_NETLIST=$(abspath $(TOP_NETLIST)) FLAT_TILE_NETLIST=$(abspath $(TILE_NETLIST)) \
               FLAT_TOP_SPEF_slow=$(abspath $(TOP_SPEF_slow)) FLAT_TOP_SPEF_fast=$(abspath $(TOP_SPEF_fast)) \
               FLAT_TILE_SPEF_slow=$(abspath $(TILE_SPEF_slow)) FLAT_TILE_SPEF_fast=$(abspath $(TILE_SPEF_fast)) \
               FLAT_SDC=$(or $(TOP_SDC),$(MRT_ROOT)/constraints/mrt_top.sdc)
FLAT_RUN     = tclsh $(FLAT_SCRIPTS)/run.tcl

.PHONY: $(FLAT_TARGETS)

flat-timing:
	$(FLAT_INPUTS) FLAT_DIR=$(FLAT_DIR) FLAT_SESSIONS='$(FLAT_SESSIONS)' FLAT_NO_PARASITICS=$(FLAT_NO_PARASITICS) \
	  $(FLAT_RUN)

# The check must fail when a tile SPEF is missing, and when a chain of 100
# buffers delays res_data[0] inside every tile.
FLAT_TEST = $(FLAT_DIR)/test

flat-timing-test:
	@rm -rf $(FLAT_TEST)
	@mkdir -p $(FLAT_TEST)
	$(FLAT_INPUTS) FLAT_TILE_SPEF_slow=$(FLAT_TEST)/absent.spef FLAT_DIR=$(FLAT_TEST)/missing_spef \
	  FLAT_SESSIONS=func:slow FLAT_NO_PARASITICS=0 $(FLAT_RUN) > $(FLAT_TEST)/missing_spef.log 2>&1; test $$? -eq 1
	grep -Eq '^FAIL +func/slow +spef_tile ' $(FLAT_TEST)/missing_spef.log
	tclsh $(FLAT_SCRIPTS)/delay_netlist.tcl $(TILE_NETLIST) $(FLAT_TEST)/tile_delayed.v 'res_data[0]' 100
	$(FLAT_INPUTS) FLAT_TILE_NETLIST=$(FLAT_TEST)/tile_delayed.v FLAT_DIR=$(FLAT_TEST)/delayed \
	  FLAT_SESSIONS=func:slow FLAT_NO_PARASITICS=$(FLAT_NO_PARASITICS) $(FLAT_RUN) > $(FLAT_TEST)/delayed.log 2>&1; test $$? -eq 1
	grep -Eq '^FAIL +func/slow +setup_wns ' $(FLAT_TEST)/delayed.log
	grep -Eq '^FAIL +func/slow +boundary_setup_even ' $(FLAT_TEST)/delayed.log
	grep -Eq '^FAIL +func/slow +boundary_setup_odd ' $(FLAT_TEST)/delayed.log
	@echo "flat timing fails on a missing tile SPEF and on a delayed tile input"
