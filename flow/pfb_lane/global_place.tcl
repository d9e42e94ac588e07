source $::env(FLOW_COMMON)/scan_stitch.tcl

# Every switching port gets its buffer once the scan ports carry the chains. The stitch
# edits nets behind the timer's back, so the parasitics are estimated again first.
estimate_parasitics -placement
buffer_ports
estimate_parasitics -placement

# The placer's buffers, the port buffers and the lockup latches join the supply nets.
global_connect
