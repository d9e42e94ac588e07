# CLOCK STRUCTURE
# clk_core and clk_half reach the eight lane pins through two matched buffer trees in the
# channel between the spine and the lanes: the same cells and wire lengths on every branch,
# from a root at the column's mid-height to one last buffer beside each lane pin. The clk_core
# trunk starts behind a copy of the clk_half mux, so both clocks pass the same mux cell after
# the core mux, and the balance pads the rest of the divider's clock gate delay.
#
# The last buffer of each branch stands at the lane pin. Every other sink hangs on a tap ahead
# of it, at the branch's leaf, one tap per region of the spine beside a lane, and the north
# arm's taps on a leaf of their own beside lane 0's:
#
#   net                          sinks                                  built by
#   clock_core_region_K          top clk_core flops and latches         tree builder
#   clock_half_region_K          top clk_half flops                     tree builder
#   clock_core_sram_K            SRAM clock pins                        wire
#   clock_adc_region_K           ingest write side, behind the adc mux  tree builder
#
# The region taps start one buffer ahead of the lane pin, and their own trees stand in for
# the lane's, so the balance after the tree builder only pads each tap's root to the lanes'
# mean flop arrival. The region of a cell is set by its height (clock_regions.tcl), which the scan
# stitch also uses to put a lockup latch where a chain changes branch.
set block [ord::get_db_block]
set db [ord::get_db]
set ::trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set ::tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_master $::tap_master
source $::env(PFB_TOP_FLOW)/clock_regions.tcl

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_net {cell_name pin} {
  set inst [[ord::get_db_block] findInst $cell_name]
  if {$inst eq "NULL"} {
    error "clock trunk: no cell $cell_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "clock trunk: $cell_name/$pin is not connected"
  }
  return $net
}

# A buffer at (x, y) um whose input is input_net and whose output drives a new net.
proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  $buffer setLocation [um_to_dbu $x] [um_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $net
}

proc move_to {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# CLONES
# Timing-driven placement can clone a root mux onto part of its net. A clone has the master
# and input nets of its original, so its loads go back to the original and it is removed.
proc merge_clones {cell_name} {
  set block [ord::get_db_block]
  set original [$block findInst $cell_name]
  set inputs {}
  foreach iterm [$original getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set root [[$original findITerm Y] getNet]
  foreach inst [$block getInsts] {
    if {$inst eq $original || [$inst getMaster] ne [$original getMaster]} {
      continue
    }
    set same 1
    foreach {pin net} $inputs {
      if {[[$inst findITerm $pin] getNet] ne $net} {
        set same 0
      }
    }
    if {!$same} {
      continue
    }
    set clone_net [[$inst findITerm Y] getNet]
    foreach iterm [$clone_net getITerms] {
      if {![$iterm isOutputSignal]} {
        move_to $iterm $root
      }
    }
    puts "Clock trunk: [$inst getName] was a clone of $cell_name"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
  }
}

set core_mux u_clock_unit/u_core_mux/u_mux
set half_mux u_clock_unit/u_half_mux/u_mux
set ::half_gate u_clock_unit/u_half_gate/u_cell
set adc_mux u_clock_unit/u_adc_mux/u_mux
foreach cell [list $core_mux $half_mux $adc_mux] {
  merge_clones $cell
}

# LANES AND SRAMS
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "pfb_lane"} {
    regexp {u_lane(\d+)$} [$inst getName] -> index
    lappend lanes [list $index $inst]
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 8 || [llength $srams] != 9} {
  error "clock trunk: [llength $lanes] lanes and [llength $srams] SRAMs"
}
set ::lane_west [expr {double([[[lindex $lanes 0] getBBox] xMin]) / [$block getDbUnitsPerMicron]}]

# Each skew-line SRAM takes its clock through a clock gate in its wrapper. The gate's clock
# pin is that SRAM's sink on its tap, and the gate's output reaches only the SRAM.
set ::sram_gates {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend ::sram_gates [[$driver getInst] getName]
    }
  }
}
set ::sram_gates [lsort -unique $::sram_gates]
foreach gate $::sram_gates {
  foreach iterm [[$block findInst $gate] getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm && ![[[$load getInst] getMaster] isBlock]} {
          error "clock trunk: the SRAM clock gate $gate also drives [[$load getInst] getName]"
        }
      }
    }
  }
}
puts "Clock trunk: [llength $::sram_gates] SRAM clock gates"

proc pin_y {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  if {!$found} {
    error "clock trunk: [$inst getName]/$pin has no shape"
  }
  return [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# CLOCK UNIT AT THE ENTRY
# The placer draws the divider's gate and the clk_half mux towards the divider logic, away
# from the core mux at the clock entry. They go back beside it, and the adc mux beside its
# own port, so that no root net crosses the spine. Legalisation follows the tree.
lassign [[$block findInst $core_mux] getLocation] entry_x entry_y
set step [um_to_dbu 1.08]
[$block findInst $::half_gate] setLocation [expr {$entry_x + $step}] $entry_y
[$block findInst $half_mux] setLocation [expr {$entry_x + 2 * $step}] $entry_y
[$block findInst u_clock_unit/u_half_mux/u_select_inv] setLocation [expr {$entry_x + 2 * $step}] [expr {$entry_y + [um_to_dbu 0.27]}]
lassign [[$block findBTerm clk_adc] getFirstPinLocation] found adc_x adc_y
set adc_y [expr {$adc_y - [um_to_dbu 1.0]}]
[$block findInst $adc_mux] setLocation [expr {$adc_x + $step}] $adc_y
[$block findInst u_clock_unit/u_adc_mux/u_select_inv] setLocation [expr {$adc_x + $step}] [expr {$adc_y - [um_to_dbu 0.27]}]

# MATCHED MUX
# A copy of the clk_half mux with the same inputs passes clk_core in func and scan_clk in
# shift, as the core mux before it already does, so the function is unchanged.
set core_root [driver_net $core_mux Y]
set half_root [driver_net $half_mux Y]
set match [odb::dbInst_create $block [[$block findInst $half_mux] getMaster] clock_core_match_mux]
lassign [[$block findInst $half_mux] getLocation] half_x half_y
$match setLocation [expr {$half_x + $step}] $half_y
$match setPlacementStatus PLACED
foreach pin {A2 B1 B2} {
  [$match findITerm $pin] connect [driver_net $half_mux $pin]
}
[$match findITerm A1] connect $core_root
set core_trunk_in [odb::dbNet_create $block clock_core_match]
$core_trunk_in setSigType CLOCK
[$match findITerm Y] connect $core_trunk_in

# TRUNKS
# A binary tree over the lanes in column order: each node's buffer stands at the mean height
# of the lane pins below it, so every branch has the same length. The branch points stand in
# one column with the root, at the clock entry west of the SRAM column, and each leaf reaches
# across to the buffer at its lane pin. In the channel beside the lanes the clk_core branch
# routes were pushed aside by the channel's signal wires (run T12: one of 150 um against 96 to
# 108 um, lane pins 32 ps apart). The taps stand in the channel.
set trunk_x(core) [expr {$::lane_west - 4.0}]
set trunk_x(half) [expr {$::lane_west - 2.5}]
set ::trunk_insts {}

proc build_branch {clock pin lane_list input_net x level {root {}}} {
  set heights [lmap lane $lane_list {pin_y $lane $pin}]
  set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
  set node_x $x
  if {[llength $root]} {
    lassign $root node_x
  }
  regexp {(\d+)$} [[lindex $lane_list 0] getName] -> first
  set name clock_${clock}_trunk_${level}_$first
  set net [add_buffer $name $::trunk_master $node_x $y $input_net]
  lappend ::trunk_insts $name
  if {[llength $lane_list] == 1} {
    set lane [lindex $lane_list 0]
    set name clock_${clock}_pin_$first
    set pin_net [add_buffer $name $::tap_master [expr {$::lane_west - 1.3}] $y $net]
    lappend ::trunk_insts $name
    move_to [$lane findITerm $pin] $pin_net
    return [list $first $net]
  }
  set half [expr {[llength $lane_list] / 2}]
  return [concat \
    [build_branch $clock $pin [lrange $lane_list 0 [expr {$half - 1}]] $net $node_x [expr {$level + 1}]] \
    [build_branch $clock $pin [lrange $lane_list $half end] $net $node_x [expr {$level + 1}]]]
}

# Each root buffer stands beside its mux, so that no mux drives the way to the channel, and
# like every other node at the mean height of the lane pins below it, so that the wires to
# both halves have the same length. At the mux's height, 6 um south of that, the north half's
# first branch point came 6 ps after the south half's at SS (run T16's second clock tree).
proc beside {cell_name} {
  set block [ord::get_db_block]
  lassign [[$block findInst $cell_name] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu + 1.08}] [expr {double($y) / $dbu}]]
}
set core_leaves [build_branch core clk_core $lanes $core_trunk_in $trunk_x(core) 0 [beside clock_core_match_mux]]
set half_leaves [build_branch half clk_half $lanes $half_root $trunk_x(half) 0 [beside $half_mux]]

# REGION TAPS
set ::clock_tap_sinks [dict create]
# Sinks by clock and branch (clock_regions.tcl). The divider's gate and the matched mux stay
# on the core root, ahead of both trunks.
proc tap_group {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "pfb_lane" || [$inst getName] eq "clock_core_match_mux"
      || [$inst getName] eq $::half_gate || [string match clock_*_trunk_* [$inst getName]]} {
    return ""
  }
  lassign [$iterm getAvgXY] found x y
  if {[$master isBlock] || [$inst getName] in $::sram_gates} {
    return sram_[clock_region $y]
  }
  return [clock_branch $x $y]
}

# The mean location of some pins, in um.
proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
}

# The taps of one root, each a buffer at x and the height that y_of gives for its region, or
# at the centre of its sinks where x is "centre". A group of fewer than clock_tap_few_sinks
# sinks, the SRAM taps among them, has its tap at the centre of its sinks and a feed buffer
# (TAP_feed, part of the trunk) at x: the tree builder gives so few sinks no buffer, so a tap
# at x and the pads behind it would drive the whole wire from the trunk's column. On run T20
# the one scan lockup latch of clk_half in region 6 stood 128 um from it, and its clock edge
# took 83.5 ps at TT behind the last pad (limit 60); the profile SRAM's clock pin, 48 um from
# its pads, took 84 ps, and the wire's delay, which does not scale with the corner, left that
# SRAM 7.4 ps after the register tree at FF. With the tap at the centre (study S1, on T20's
# placement) the SRAM pin's edge took 45 ps at FF on the estimate, and its lead there rose
# from -5.8 to +1.6 ps; but without the feed buffer the long wire hung on the trunk's leaf,
# and lane 6's clk_half pin came 35 ps after the other lanes' at SS on the global routes.
set ::clock_tap_few_sinks 4
proc build_taps {clock root tap_master leaf_net_of x y_of} {
  set groups [dict create]
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      set group [tap_group $iterm]
      if {$group ne ""} {
        dict lappend groups $group $iterm
      }
    }
  }
  dict for {group iterms} $groups {
    regexp {_(\d+)$} $group -> region
    set input [{*}$leaf_net_of $region]
    if {$x eq "centre"} {
      lassign [centre $iterms] tap_x tap_y
    } else {
      set tap_x $x
      set tap_y [{*}$y_of $region]
      if {[llength $iterms] < $::clock_tap_few_sinks} {
        set input [add_buffer clock_${clock}_${group}_feed $tap_master $tap_x $tap_y $input]
        lappend ::trunk_insts clock_${clock}_${group}_feed
        lassign [centre $iterms] tap_x tap_y
      }
    }
    set net [add_buffer clock_${clock}_$group $tap_master $tap_x $tap_y $input]
    foreach iterm $iterms {
      move_to $iterm $net
    }
    dict set ::clock_tap_sinks [$net getName] [llength $iterms]
    puts "Clock trunk: clock_${clock}_$group takes [llength $iterms] sinks"
  }
}

# A branch that runs far from the trunk gets a buffer at least every 60 um along its column.
# The resistance of a long wire sets its delay, which scales less from SS to FF than a
# buffer's does, so such a branch falls behind the lanes at FF and runs ahead of them at SS.
# On the north arm's single 177 um branch a cfg_out_data flop came 90 ps early at SS (setup
# -20.4 ps from cfg_out_ready) and buffer_entry missed hold from cfg_in_data at FF by 6.2 ps
# (run T14's second try, on global-route parasitics); with the chain the arm's flops passed
# both, and hold at FF in func was met. Returns the net of the last buffer.
proc add_column_chain {name x y0 y1 input_net} {
  set count [expr {int(ceil(abs($y1 - $y0) / 60.0)) - 1}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count + 1)}]
    set net [add_buffer ${name}_$index $::trunk_master $x $y $net]
    lappend ::trunk_insts ${name}_$index
  }
  return $net
}

# The north arm's taps hang on a leaf of their own: a buffer beside lane 0's leaf, on the
# same net, whose taps stand about 43 um north of it at the arm's floor. The arm's taps thus
# pass the same trunk as region 0's and track the other regions across corners.
# They had a buffer beside the north half's first branch point and a chain up the column,
# 177 um: that buffer's load made lanes 0 to 3 about 3 ps later than lanes 4 to 7, and the
# arm's flops came 5 to 8 ps after the mean arrivals at SS and FF before any pad, where
# every other region's tap is early enough to be padded to it. Hung on lane 0's leaf net
# itself, the taps' wire and pins made lane 0's pin 17 ps later than lane 1's (run T16's
# first and second clock trees, on placement estimates).
set ::arm_nets [dict create]
proc arm_net {clock} {
  set block [ord::get_db_block]
  if {![dict exists $::arm_nets $clock]} {
    set leaf [[[[$block findInst clock_${clock}_pin_0] findITerm A] getNet] getFirstOutput]
    set leaf [$leaf getInst]
    lassign [$leaf getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set name clock_${clock}_arm
    set net [add_buffer $name $::trunk_master [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.54}] \
      [[$leaf findITerm A] getNet]]
    lappend ::trunk_insts $name
    dict set ::arm_nets $clock $net
  }
  return [dict get $::arm_nets $clock]
}

proc leaf_net {clock leaves region} {
  if {$region == 8} {
    return [arm_net $clock]
  }
  return [dict get $leaves $region]
}

proc leaf_height {lanes pin region} {
  if {$region == 8} {
    return [expr {double([lindex $::clock_region_floors 0]) / [[ord::get_db_block] getDbUnitsPerMicron] + 2.0}]
  }
  return [pin_y [lindex $lanes $region] $pin]
}

build_taps core $core_root $tap_master [list leaf_net core $core_leaves] $trunk_x(core) \
  [list leaf_height $lanes clk_core]
build_taps half $half_root $tap_master [list leaf_net half $half_leaves] $trunk_x(half) \
  [list leaf_height $lanes clk_half]

# CLK_ADC
# A root buffer beside the adc mux drives one tap a region, each at the centre of its sinks,
# since the ingest stands well inside the arm and the adc mux at its port.
set adc_root [driver_net $adc_mux Y]
set adc_taps [add_buffer clock_adc_root $::trunk_master {*}[beside $adc_mux] $adc_root]
lappend ::trunk_insts clock_adc_root
foreach iterm [$adc_root getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "clock_adc_root"} {
    move_to $iterm $adc_taps
  }
}
proc same_for_every_region {value region} {
  return $value
}
build_taps adc $adc_taps $tap_master [list same_for_every_region $adc_taps] centre {}

# SCAN CLOCK OF THE ADC TREE
# In shift mode scan_clk drives every tree. From its port at the clock entry it reached the
# adc mux, 340 um north beside the clk_adc port, on a wire of its own, which the placement
# estimate took at twice the capacitance that the extraction found. The repair sessions then
# saw the clk_adc tree 130 ps ahead of the ingest's clk_core flops at SS, where the routed
# top had it 205 ps ahead, and the shift paths between the two missed hold by up to 38.5 ps
# at FF (run T13). The adc mux's scan input now takes the clk_core trunk's root net, which
# carries scan_clk in shift mode, through a buffer beside the north half's first branch
# point, so that both trees share the trunk's first wire and the rest of each path is
# mostly buffers. The mux's function is unchanged: it selects that input only when scan_mode
# is 1, and the trunk then carries scan_clk. From the north arm's branch instead, the
# clk_adc flops came 87 ps after the clk_core flops at WC (run T14's first try), which no
# pad can take back. A session with the shift constraints pads the buffer's net to the
# clk_core flops' arrival (scan_entry.tcl).
proc from_port {net port_name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port_name} {
      return 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [from_port [[[$driver getInst] findITerm A] getNet] $port_name]
}
set scan_inputs {}
foreach iterm [[$block findInst $adc_mux] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_port [$iterm getNet] scan_clk]} {
    lappend scan_inputs $iterm
  }
}
if {[llength $scan_inputs] != 1} {
  error "clock trunk: [llength $scan_inputs] inputs of $adc_mux come from scan_clk"
}
set scan_input [lindex $scan_inputs 0]
set net [$scan_input getNet]
$scan_input disconnect
# The buffers that carried scan_clk to this input alone go, back to the first net with
# other loads.
while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
  set inst [[$net getFirstOutput] getInst]
  set input_net [[$inst findITerm A] getNet]
  puts "Clock trunk: [$inst getName] carried scan_clk to the adc mux alone, removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set net $input_net
}
set branch [$block findInst clock_core_trunk_1_0]
lassign [$branch getLocation] branch_x branch_y
set dbu [$block getDbUnitsPerMicron]
set scan_x [expr {double($branch_x) / $dbu}]
set scan_y [expr {double($branch_y) / $dbu + 0.54}]
set scan_adc [add_buffer clock_core_scan_adc $::trunk_master $scan_x $scan_y [[$branch findITerm A] getNet]]
lappend ::trunk_insts clock_core_scan_adc
lassign [[$block findInst $adc_mux] getLocation] mux_x mux_y
set scan_adc [add_column_chain clock_core_scan_adc $scan_x $scan_y [expr {double($mux_y) / $dbu}] $scan_adc]
$scan_input connect $scan_adc

# The scan branch's buffer loads the root net beside the north half's first branch point,
# 180 um of wire from the root: of the 11.2 ps by which the north half's branch point came
# after the south half's at SS, it took about 5 ps, and the root's height the rest (run
# T16's first and second clock trees). A buffer of the same cell beside the south
# half's first branch point, its output left open, loads the root net there alike.
set south [$block findInst clock_core_trunk_1_4]
lassign [$south getLocation] south_x south_y
set balance [odb::dbInst_create $block $::trunk_master clock_core_scan_balance]
$balance setLocation $south_x [expr {$south_y + [um_to_dbu 0.54]}]
$balance setPlacementStatus PLACED
[$balance findITerm A] connect [[$south findITerm A] getNet]
lappend ::trunk_insts clock_core_scan_balance

# Each root now drives only what stands ahead of the taps.
foreach {net expected} [list $core_root 2 $half_root 1 $adc_root 1] {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads != $expected} {
    error "clock trunk: [$net getName] drives $loads loads, not $expected"
  }
}

# Every clock pin must now be on a trunk, a tap, the adc net or an SRAM's clock gate. The
# tree builder gets the taps' nets alone, and the post-tree check holds it to every sink
# given here.
set ::clock_tree_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(core|half|adc)_(region|east)_\d+$} [$inst getName]]} {
    lappend ::clock_tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set ::clock_tree_nets [lsort -unique $::clock_tree_nets]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock trunk: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock trunk: [$inst getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set source [[$driver getInst] getName]
    if {![string match clock_* $source] && $source ni [list $core_mux $half_mux $adc_mux $::half_gate {*}$::sram_gates]} {
      error "clock trunk: [$inst getName]/[[$iterm getMTerm] getName] is driven by $source"
    }
  }
}

# The trunk is final: the resizer must neither size nor clone it, and the router gives its
# nets double spacing. Double width as well left the router with Rect Only violations on M4
# and M5 that it did not clear (run T9). global_connect skips a held cell, so the trunk
# joins the supply nets first.
lappend ::trunk_insts clock_core_match_mux $core_mux $half_mux $::half_gate $adc_mux
global_connect
set_dont_touch [get_cells $::trunk_insts]
create_ndr -name clock_trunk -spacing {M1:M9 *2}
set ::trunk_nets {}
foreach inst $::trunk_insts {
  foreach iterm [[$block findInst $inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      assign_ndr -ndr clock_trunk -net [[$iterm getNet] getName]
      lappend ::trunk_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_nets $::trunk_nets]
puts "Clock trunk: [llength $::trunk_insts] trunk cells, tree nets $::clock_tree_nets"

# The tree builder's list is known only now, so the stage's CTS_ARGS are set here. Its clock
# net repair would buffer the trunk, which is final, so it is left out. CTS_ARGS replaces the
# flow's buffer and cluster settings, so they are given again as flags. The taps' trees take
# the lanes' cluster settings and buffers of their own (TOP_CTS_BUF_LIST): the top's flops
# stand far sparser than a lane's, and from BUFx4f and BUFx6f the builder took BUFx4f, whose
# leaves drove 24 sinks over up to 61 um; on run T20, 36 flops' clock edges took 61 to 80 ps
# at TT (limit 60). From BUFx6f and BUFx12f it takes BUFx12f, and on T20's placement the
# worst flop edge fell from 68 to 42 ps on the estimate (study S1).
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets [join $::clock_tree_nets] \
  -buf_list $::env(TOP_CTS_BUF_LIST) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
