# ============================================================================
# config.mk : ORFS and flow settings of exedra_llr
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME            = exedra_llr
export PLATFORM               = asap7

RTL_FILES                    ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES          = $(RTL_FILES)
export SDC_FILE               = $(PROJECT_DIR)/flow/sdc/flow.sdc

export MACRO_NAMES            = fakeram7_256x256 fakeregfile_64x64
export ADDITIONAL_LEFS        = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS        = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT           = LVT SLVT

# The macros ship a typical view only, which serves both corners. The RVT
# buffers are read for the port driving cell alone and never placed. The
# sequential views are flow.mk's copies, without the clock gate arc
# condition that OpenSTA misreads.
TIMING_LIB_DIR                = $(RESULTS_DIR)/liberty
SEQ_PREFIX                    = asap7sc7p5t_SEQ_

export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(subst $(LIB_DIR)/$(SEQ_PREFIX),$(TIMING_LIB_DIR)/$(SEQ_PREFIX),$(WC_NLDM_LIB_FILES)) \
                                $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES         = $(subst $(LIB_DIR)/$(SEQ_PREFIX),$(TIMING_LIB_DIR)/$(SEQ_PREFIX),$(BC_NLDM_LIB_FILES)) \
                                $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# No adder map and no ABC pass inside Yosys's synth: the stock full and
# half adders are too slow for the core period at this size.
export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# Every RTL register bit keeps a flop of its own under one of its RTL
# names, because the equivalence proofs pair registers by name. So no state
# machine is recoded (-nofsm), no register is moved into a memory read
# port (-nordff), and the hook stops Yosys from merging equal registers.
export SYNTH_ARGS             = -noabc -nofsm -nordff
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_keep_registers.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed from RTL freeze on. These sizes came from 54%
# utilization at a height of 1.4 times the width, snapped to the row grid.
export CORE_WIDTH             = 177.984
export CORE_HEIGHT            = 248.400
export CORE_MARGIN            = 2.16
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

export LINK_BAND_WIDTH        = 25
export SWITCH_BAND_WIDTH      = 20
export MACRO_HALO             = 2.16
export MACRO_CHANNEL          = 6.48
# Eight rows, so the upper macro of a pair stays on the row and M4 grids.
export MACRO_REPLAY_GAP       = 2.16

export MACRO_RX_FIFO          = *u_rx_fifo.*
export MACRO_TX_FIFO          = *u_tx_fifo.*
export MACRO_CONTEXT          = u_core.*
export MACRO_REPLAY_PAIR0     = *u_replay.g_pair?0?.*
export MACRO_REPLAY_PAIR1     = *u_replay.g_pair?1?.*

export LINK_CLOCK_OFFSET      = 5.4
export OCC_REGION_SIZE        = 10.8
export PORT_REGISTER_BAND     = 16.2

# ----------------------------------------------------------------------------
# Scan insertion
# ----------------------------------------------------------------------------

export SCAN_CHAINS            = 16
export SCAN_BALANCE_PCT       = 5
export SCAN_EXCLUDE_PORTS     = *_rst_n
export SCAN_LOCKUP_CELL       = DLLx1_ASAP7_75t_L
export SCAN_DOMAIN_ORDER      = u_cfg_clock_mux u_link_occ u_core_occ
export SCAN_NO_END            = *.stage1*

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export TAP_DISTANCE           = 25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PINS_WEST              = pcs_*
export PINS_EAST              = sw_*
export PINS_SOUTH             = reg_* *_clk *_rst_n test_mode scan_en occ_* scan_in* scan_out*
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export PLACE_PAD              = 1
export PLACE_MAX_PHI_COEF     = 1.03
export SETUP_MARGIN           = 0
export SETUP_REPAIR_PASSES    = 10

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

# The settings of the stages from the clock tree on live in their own
# file, which only those stages follow, so that changing one of them does
# not run synthesis and placement again.
include $(PROJECT_DIR)/flow/config_tree.mk
