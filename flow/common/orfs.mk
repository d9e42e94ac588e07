# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. It is
# the platform's own list plus DFFHQx4 and DFFLQx4, which have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
# The kit's hold cells, which the list takes in, stay usable in the flow's own repair and ECO
# sessions (flow/common/load_mode.tcl).
export FLOW_HOLD_CELLS := HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point to the OpenROAD-flow-scripts flow directory)
endif

# The flow's GDS merge depends on a phony check of KLayout, so every pass through 'finish'
# writes the GDS again with new dates, after a sign-off run may have judged it. Taking the
# check as old leaves the merge to its real inputs.
ORFS_MAKE = $(MAKE) --no-print-directory --assume-old=check-klayout -f $(FLOW_HOME)/Makefile

# $(call orfs,CONFIG,BUILD,THREADS) runs the flow of one level with its products in BUILD.
orfs = $(ORFS_MAKE) DESIGN_CONFIG=$(1) \
  WORK_HOME=$(2) RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports \
  OBJECTS_DIR=$(2)/objects NUM_CORES=$(3) DONT_USE_CELLS='$(FLOW_DONT_USE)'
