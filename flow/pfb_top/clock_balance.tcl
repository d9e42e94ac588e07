# TRUNK BALANCE
# Arrivals at the stage's corner, in ps. The lane pins of both clocks are brought together
# first, then the top's own flops to the lanes' mean arrival at their flops (pin arrival
# plus the lane's insertion from its views), and the SRAM tap to lead the top's flops by
# 25 ps, inside the 35 ps that the domain skew allows.
set corner [lindex $::env(CORNERS) 0]
set pad_cell BUFx12f_ASAP7_75t_L
set sram_lead 25.0
source $::env(LANE_ABSTRACT_DIR)/pfb_lane_${corner}_insertion.tcl

set lane_core_pins {}
set lane_half_pins {}
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "pfb_lane"} {
    lappend lane_core_pins [$inst getName]/clk_core
    lappend lane_half_pins [$inst getName]/clk_half
  } elseif {[$master isBlock]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] in {clk wclk rclk}} {
        lappend sram_pins [$inst getName]/[$mterm getName]
      }
    }
  }
}
if {[llength $lane_core_pins] != 8 || [llength $sram_pins] != 17} {
  error "trunk balance: [llength $lane_core_pins] lane pins and [llength $sram_pins] SRAM clock pins"
}

# Lane pins
set core_pins [mean_pin_arrival $lane_core_pins clk_core $corner]
set half_pins [mean_pin_arrival $lane_half_pins clk_half $corner]
puts [format "Trunk balance: lane pins clk_core %.1f ps, clk_half %.1f ps" $core_pins $half_pins]
if {$core_pins < $half_pins} {
  pad_clock_root clock_core_lane $pad_cell [list mean_pin_arrival $lane_core_pins clk_core $corner] $half_pins
} else {
  pad_clock_root clock_half_lane $pad_cell [list mean_pin_arrival $lane_half_pins clk_half $corner] $core_pins
}

# Top flops against the lanes' flops
set lanes_core [expr {[mean_pin_arrival $lane_core_pins clk_core $corner] + $insertion(clk_core)}]
set top_core [mean_clock_arrival clk_core $corner]
puts [format "Trunk balance: lane flops clk_core %.1f ps, top flops %.1f ps" $lanes_core $top_core]
if {$top_core < $lanes_core} {
  pad_clock_root clock_core_top $pad_cell [list mean_clock_arrival clk_core $corner] $lanes_core
} else {
  set shift [expr {$top_core - $lanes_core}]
  pad_clock_root clock_core_lane $pad_cell [list mean_pin_arrival $lane_core_pins clk_core $corner] \
    [expr {[mean_pin_arrival $lane_core_pins clk_core $corner] + $shift}]
  pad_clock_root clock_half_lane $pad_cell [list mean_pin_arrival $lane_half_pins clk_half $corner] \
    [mean_pin_arrival $lane_core_pins clk_core $corner]
}

set lanes_half [expr {[mean_pin_arrival $lane_half_pins clk_half $corner] + $insertion(clk_half)}]
set top_half [mean_clock_arrival clk_half $corner]
puts [format "Trunk balance: lane flops clk_half %.1f ps, top flops %.1f ps" $lanes_half $top_half]
if {$top_half < $lanes_half} {
  pad_clock_root clock_half_top $pad_cell [list mean_clock_arrival clk_half $corner] $lanes_half
}

# SRAM tap
set sram_target [expr {[mean_clock_arrival clk_core $corner] - $sram_lead}]
pad_clock_root clock_core_sram $pad_cell [list mean_pin_arrival $sram_pins clk_core $corner] $sram_target

puts [format "Trunk balance at %s: lane pins clk_core %.1f ps, clk_half %.1f ps, top flops clk_core %.1f ps, clk_half %.1f ps, SRAM pins %.1f ps" \
  $corner [mean_pin_arrival $lane_core_pins clk_core $corner] [mean_pin_arrival $lane_half_pins clk_half $corner] \
  [mean_clock_arrival clk_core $corner] [mean_clock_arrival clk_half $corner] [mean_pin_arrival $sram_pins clk_core $corner]]
