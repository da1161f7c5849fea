# mrt_top

export DESIGN_NAME     = mrt_top
export DESIGN_NICKNAME = mrt_top
export PLATFORM        = asap7

# Sources. The tiles are hardened blocks and enter as black boxes.
MRT_RTL_DIR ?= $(MRT_ROOT)/rtl
export VERILOG_FILES = $(MRT_RTL_DIR)/mrt_pkg.sv \
                       $(filter-out $(MRT_RTL_DIR)/mrt_pkg.sv,$(sort $(wildcard $(MRT_RTL_DIR)/*.sv)))
MRT_SDC_FILE ?= $(MRT_ROOT)/constraints/mrt_top.sdc
export SDC_FILE = $(MRT_SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = mrt_tile

# Macros
MRT_TILE_DIR = $(MRT_BUILD)/mrt_tile
MRT_SRAMS    = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach ram,$(MRT_SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(MRT_TILE_DIR)/mrt_tile.lef
export ADDITIONAL_LIBS = $(foreach ram,$(MRT_SRAMS),$(LIB_DIR)/$(ram).lib)
export ADDITIONAL_GDS  = $(MRT_TILE_DIR)/6_final.gds

# Synthesis
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1111
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Corners for the own stages. The SRAMs have only a typical view, which
# serves both corners, and the tile brings its own view for each.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                        $(ADDITIONAL_LIBS) $(MRT_TILE_DIR)/mrt_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
                        $(ADDITIONAL_LIBS) $(MRT_TILE_DIR)/mrt_tile_fast.lib

# Floorplan
export MRT_WEST_STRIP_UM = 30
export MRT_CHANNEL_UM    = 6
export MRT_EDGE_STRIP_UM = 6
export MRT_PAIR_GAP_UM   = 1
export MRT_MACRO_HALO_UM = 1
export MRT_PIN_LAYER_H   = M6
export MRT_PIN_LAYER_V   = M7

# Routing
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7

# Placement. The scan outputs stay unjudged by the constraint check until
# the chains are stitched.
export MRT_UNSTITCHED     = scan_out*
export PLACE_DENSITY      = 0.50
export SETUP_SLACK_MARGIN = 0
export MRT_SLVT_MAX_PCT   = 24
export MRT_SLVT_MARGIN_PS = 60

# Repair margins, in percent of the slew and capacitance limits, and the
# longest wire left unbuffered. Run "top 4" closed repair at global route and
# still missed slew by 45% and capacitance by 28% on the routed nets from
# the west ports to the tiles, 370 um long.
export MRT_SLEW_MARGIN = 25
export MRT_CAP_MARGIN  = 25
export MRT_MAX_WIRE_UM = 200

# Scan chains of the top's own flops, after the 48 tile chains
export MRT_SCAN_CHAINS    = core_clk:48:4 fab_clk:52:1
export MRT_SCAN_MAX_FLOPS = 1200

export NUM_CORES = 8
