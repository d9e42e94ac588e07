# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. It is
# the platform's own list plus DFFHQx4 and DFFLQx4, which have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point to the OpenROAD-flow-scripts flow directory)
endif

# $(call orfs,CONFIG,BUILD,THREADS) runs the flow of one level with its products in BUILD.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) \
  WORK_HOME=$(2) RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports \
  OBJECTS_DIR=$(2)/objects NUM_CORES=$(3) DONT_USE_CELLS='$(FLOW_DONT_USE)'
