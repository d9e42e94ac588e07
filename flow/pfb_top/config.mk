# DESIGN
export DESIGN_NAME     = pfb_top
export DESIGN_NICKNAME = pfb_top

export PFB_TOP_FLOW  := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
export PFB_ROOT      := $(realpath $(PFB_TOP_FLOW)/../..)
export PFB_TOP_BUILD  = $(PFB_ROOT)/build/pfb_top

# The lane is a hardened block here, so its RTL is not read.
export VERILOG_FILES = $(sort $(wildcard $(PFB_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PFB_ROOT)/rtl/top/*.sv))

# The flow SDC is the functional one with scan_en left free, so that shift
# paths also get hold repair. Sign-off reads each mode's own file.
export SDC_FILE = $(PFB_TOP_FLOW)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# HARD BLOCKS
# The lane abstract comes from the lane's placed database once it exists.
# Until then a planned outline and a budget view of its ports stand in.
export LANE_ABSTRACT_DIR ?= $(PFB_ROOT)/build/pfb_lane/abstract
ifneq ($(wildcard $(LANE_ABSTRACT_DIR)/pfb_lane.lef),)
LANE_LEF    = $(LANE_ABSTRACT_DIR)/pfb_lane.lef
LANE_SLOW   = $(LANE_ABSTRACT_DIR)/pfb_lane_WC.lib
LANE_TYP    = $(LANE_ABSTRACT_DIR)/pfb_lane_TC.lib
LANE_FAST   = $(LANE_ABSTRACT_DIR)/pfb_lane_BC.lib
else
LANE_LEF    = $(PFB_TOP_BUILD)/lane_plan/pfb_lane.lef
LANE_SLOW   = $(PFB_TOP_BUILD)/lane_plan/pfb_lane.lib
LANE_TYP    = $(PFB_TOP_BUILD)/lane_plan/pfb_lane.lib
LANE_FAST   = $(PFB_TOP_BUILD)/lane_plan/pfb_lane.lib
endif

# The SRAMs have only a typical view, which both corners read with the
# derate that the SDC puts on them.
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

MACRO_LEFS         = $(SRAM_LEFS) $(LANE_LEF)
MACRO_SLOW_LIBS    = $(SRAM_LIBS) $(LANE_SLOW)
MACRO_TYPICAL_LIBS = $(SRAM_LIBS) $(LANE_TYP)
MACRO_FAST_LIBS    = $(SRAM_LIBS) $(LANE_FAST)
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(PFB_ROOT)/build/pfb_lane/results/6_final.gds

include $(PFB_ROOT)/flow/common/settings.mk

# SYNTHESIS
# Units keep their modules, so that paths and areas read by unit and the
# SDC finds the clock mux by its instance path.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# The L's outline is frozen (outline.mk). Macros and pins are placed by query in the
# footprint step, so no macro placer or pin placer runs.
include $(PFB_TOP_FLOW)/outline.mk

export PRE_FLOORPLAN_TCL = $(PFB_TOP_FLOW)/pre_floorplan.tcl
export FOOTPRINT_TCL     = $(PFB_TOP_FLOW)/footprint.tcl
export PDN_TCL           = $(PFB_TOP_FLOW)/pdn.tcl
export MACRO_PLACE_HALO  = 2.16 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
# The chains are stitched after global placement, by location, through the lanes.
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(PFB_TOP_FLOW)/global_place.tcl
export PRE_RESIZE_TCL        = $(PFB_TOP_FLOW)/pre_resize.tcl
export SKIP_REPORT_METRICS   = 1

# CLOCK TREE
# Matched trunks of clk_core and clk_half to the lane pins, with taps for the top's flops and
# the SRAMs at each lane's last buffer (clock_trunk.tcl). The tree builder gets the taps'
# nets alone, and the balance after it pads the trunks and taps to the lanes' insertion from
# their views (clock_balance.tcl).
export PRE_CTS_TCL       = $(PFB_TOP_FLOW)/clock_trunk.tcl
export TOP_CTS_BUF_LIST  = BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_BALANCE_TCL = $(PFB_TOP_FLOW)/clock_balance.tcl
export POST_CTS_REPAIR   = setup
export REPAIR_DESIGN_AFTER_CTS = 1

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(PFB_TOP_FLOW)/final_report.tcl
