# SCAN CHAINS
# Chain k enters on scan_in[k], runs through chain k % 2 of lane k / 2, and comes back into
# the top at that lane's scan_out pin. A lockup latch on the lane's clk_core net takes it
# there, because the lane's last flop sits on another branch of the tree, and the chain
# then runs through a band of top flops to scan_out[k].
set block [ord::get_db_block]
set ::scan_heads {}
for {set chain 0} {$chain < 16} {incr chain} {
  set lane [$block findInst u_lane[expr {$chain / 2}]]
  set head_net [[$lane findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
  set lane_clock [[$lane findITerm clk_core] getNet]
  lappend ::scan_heads [list $head_net $lane_clock]
}
# Each chain's top segment runs beside its lane on one branch of the clock tree where it can,
# with a lockup latch where it changes branch, and ends on a clk_core flop next to its
# scan_out port, so that the port's functional path is short and on the clock that times it.
source $::env(PFB_TOP_FLOW)/clock_regions.tcl
set ::scan_last_clock clk_core
proc scan_branch {inst} {
  lassign [$inst getLocation] x y
  return [clock_branch $x $y]
}
source $::env(PFB_ROOT)/flow/common/scan_stitch.tcl
unset ::scan_heads ::scan_last_clock
rename scan_branch ""
source $::env(PFB_TOP_FLOW)/port_buffers.tcl

# The stitch edits nets behind the timer's back, and the latches join the supply nets.
estimate_parasitics -placement
global_connect
