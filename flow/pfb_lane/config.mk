include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
LANE_SCRIPTS := $(PROJECT_ROOT)/flow/pfb_lane

export DESIGN_NAME = pfb_lane
export DESIGN_NICKNAME = pfb_lane

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/pfb_lane*.sv)) \
  $(PROJECT_ROOT)/rtl/common/pfb_clock_gate.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/pfb_lane_func.sdc
export FLOW_SDC = $(SDC_FILE)

# SYNTHESIS
# The multipliers are built from small generic modules whose constant inputs fold only
# when the hierarchy is flattened. Kept modules gave 66,700 cells (9,220 um2) and 6,000
# tie cells, flat synthesis 43,600 cells (5,970 um2). Flops keep their hierarchical names,
# so paths still read by unit.
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The core is sized from the synthesized area with scan flops, ahead of the floorplan, and
# the pins are placed by interface once the rows exist.
export PRE_FLOORPLAN_TCL = $(LANE_SCRIPTS)/core.tcl
export POST_FLOORPLAN_TCL = $(LANE_SCRIPTS)/pins.tcl
export PDN_TCL = $(LANE_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# Ports are buffered after the chains are stitched, so that the scan ports get their
# buffers too.
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(LANE_SCRIPTS)/global_place.tcl
export PRE_RESIZE_TCL = $(LANE_SCRIPTS)/pre_resize.tcl

# CLOCK TREE
# The stock tree builder makes both trees. The clk_half root is then padded to clk_core's
# mean arrival, ahead of the timing repair.
export CLOCK_BALANCE_TCL = $(LANE_SCRIPTS)/clock_balance.tcl
