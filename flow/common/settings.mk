export FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_COMMON)/../..)

export PLATFORM = asap7

# CORNERS
# Synthesis maps at the slow corner. Every later stage times and repairs the slow and the
# fast corner in one session. A level adds the views of its macros and hardened blocks in
# MACRO_LEFS and MACRO_SLOW_LIBS, MACRO_TYPICAL_LIBS and MACRO_FAST_LIBS.
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYPICAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)

# CELLS
# The first flavour gives the flops, clock buffers, taps and ties. SLVT is left to the
# mapper and the repairs, and its share is measured after placement (at most 28% of cells).
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock, so adders are
# left to ABC. Each level decides whether its modules are kept (SYNTH_HIERARCHICAL).
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# PARASITICS AND REPORTS
# Each level writes its own reports, so the stock metrics, about half a minute a stage, are
# skipped.
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/parasitics.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Port budgets follow the built tree, so the SDC is read again after the tree and the
# stage's timing repair runs in the hook. Each level names its SDC in FLOW_SDC. The hold
# margin covers the few picoseconds by which flat timing reads hold inside a hardened
# block worse than the block timed alone.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15

# The tree builder's own choice was BUFx24 at every level, 331 of them in a lane, which
# drew 5.9 of the lane's 27.2 mW (run L11). Small buffers in clusters of up to 30 sinks
# within 50 um gave 200 buffers and cut the tree's power on the placement estimate from 6.2
# to 2.3 mW (study P1); routed, the lane drew 23.4 mW, but three clock pins had a 60.4 ps
# edge at TT against the 60 ps limit (run L12). Clusters of up to 24 sinks gave 238
# buffers, 2.4 mW and a worst edge of 45 ps at TT on the estimate, against 57.5 ps with
# 30 (study P1). The top's tap trees take the same settings (clock_trunk.tcl), since they
# stand in for the lanes' trees.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 50
