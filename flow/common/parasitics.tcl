source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 and M5,
# where M5 has 19 ohm/um. Estimating it on M5 keeps the tree from over-buffering.
set_wire_rc -clock -layer M5
