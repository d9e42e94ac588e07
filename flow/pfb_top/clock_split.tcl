# CLOCK TREE SPLIT
# Each root of the clock unit feeds separate trees, so that each group of sinks gets its own
# balanced tree and its own arrival:
#
#   root                         net               sinks
#   clk_core mux                 clock_core_top    top flops and lockup latches
#                                clock_core_lane   the eight lanes' clk_core pins
#                                clock_core_sram   the nine SRAM clock pins (early tap)
#   clk_half mux                 clock_half_top    top clk_half flops
#                                clock_half_lane   the eight lanes' clk_half pins
#   clk_adc mux                  clock_adc         ingest write side
#
# The divider's clock gate stays on the clk_core root itself, ahead of every tree, so that
# clk_half reaches the lane pins through the same kind of tree as clk_core. The tree
# builder is given these nets alone (CTS_ARGS), and the balance after it pads their roots.
set block [ord::get_db_block]
set root_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc root_net {cell_name} {
  set inst [sta::sta_to_db_inst [get_cells $cell_name]]
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    error "clock split: $cell_name/Y drives no net"
  }
  return $net
}

proc sink_group {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "pfb_lane"} {
    return lane
  }
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* [$master getName]]} {
    return root
  }
  return top
}

# A buffer on root_net for one group of its sinks, driving a net of the given name.
proc split_group {block master root_net group net_name} {
  set buffer [odb::dbInst_create $block $master ${net_name}_root]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  set moved 0
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      continue
    }
    if {[sink_group $iterm] eq $group} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  puts "Clock split: $net_name takes $moved sinks"
  if {$moved == 0} {
    error "clock split: no $group sink on [$root_net getName]"
  }
}

# Timing-driven placement can clone a root mux onto part of its net (it did so on the
# clk_adc mux). A clone has the master and the input nets of its original, so its loads go
# back to the original and the clone is removed before the split.
proc merge_clones {cell_name} {
  set block [ord::get_db_block]
  set original [sta::sta_to_db_inst [get_cells $cell_name]]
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
    set moved 0
    foreach iterm [$clone_net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $root
        incr moved
      }
    }
    puts "Clock split: [$inst getName] was a clone of $cell_name, $moved loads returned"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
  }
}

foreach cell {u_clock_unit/u_core_mux/u_mux u_clock_unit/u_half_mux/u_mux u_clock_unit/u_adc_mux/u_mux} {
  merge_clones $cell
}

set core_root [root_net u_clock_unit/u_core_mux/u_mux]
split_group $block $root_buffer $core_root top clock_core_top
split_group $block $root_buffer $core_root lane clock_core_lane
split_group $block $root_buffer $core_root sram clock_core_sram

set half_root [root_net u_clock_unit/u_half_mux/u_mux]
split_group $block $root_buffer $half_root top clock_half_top
split_group $block $root_buffer $half_root lane clock_half_lane

set adc_root [root_net u_clock_unit/u_adc_mux/u_mux]
split_group $block $root_buffer $adc_root top clock_adc

# Every clock pin must now be on one of these nets, the clock gate's on the clk_core root.
set tree_nets [list [$core_root getName]]
foreach name {clock_core_top clock_core_lane clock_core_sram clock_half_top clock_half_lane clock_adc} {
  lappend tree_nets $name
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $tree_nets} {
      error "clock split: [$inst getName]/[[$iterm getMTerm] getName] is not on a tree net"
    }
  }
}
