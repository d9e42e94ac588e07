# SCAN CLOCK ENTRY
# In shift mode scan_clk drives every tree. The adc mux takes it from the clk_core trunk's
# root net through a buffer of its own and a column chain of buffers (clock_trunk.tcl), and
# from there it passes the chain, the mux, the clk_adc root, the region taps and their trees,
# where the top's clk_core flops pass the rest of the trunk, their region taps, the taps'
# pads and their trees. The paths between the ingest's clk_adc and clk_core flops get a hold
# check in shift mode alone, since the two clocks are asynchronous in func. The adc mux's
# scan input is padded here, at the slow corner with the shift constraints loaded, until the
# clk_adc tree's mean flop arrival meets the mean of the top's clk_core flops. The pad is a
# chain of the buffers that the trunks are padded with, so its delay scales across corners
# as the trees' buffers do, and the functional clk_adc does not pass it. A clk_adc tree that
# is already late gets no pad, and the log says so; the hold sessions that follow repair
# what is left.
set corner $::env(CORNERS)
set block [ord::get_db_block]
set adc_mux u_clock_unit/u_adc_mux/u_mux
set scan_net clock_core_scan_adc_y
if {[$block findNet $scan_net] eq "NULL"} {
  error "scan entry: no net $scan_net"
}

# The top's flops of each clock, from its region and east-strip taps.
set adc_pins {}
set core_pins {}
foreach net [$block getNets] {
  if {[regexp {^clock_(adc|core)_(region|east)_\d+_y$} [$net getName] -> clock]} {
    set pins [tap_pins [$net getName]]
    lappend ${clock}_pins {*}$pins
    puts [format "Scan entry: %s %d sinks, mean %.1f ps" [$net getName] [llength $pins] \
      [mean_pin_arrival [sample $pins 32] scan_clk $corner]]
  }
}
if {![llength $adc_pins] || ![llength $core_pins]} {
  error "scan entry: [llength $adc_pins] clk_adc and [llength $core_pins] clk_core tap sinks"
}
set adc_pins [sample $adc_pins 128]
set core_pins [sample $core_pins 128]
set target [mean_pin_arrival $core_pins scan_clk $corner]
set arrival [mean_pin_arrival $adc_pins scan_clk $corner]
puts [format "Scan entry at %s: clk_adc flops %.1f ps, clk_core flops %.1f ps" $corner $arrival $target]
if {$arrival > $target} {
  puts [format "Scan entry: the clk_adc tree is %.1f ps late, no pad" [expr {$arrival - $target}]]
}

# The mux, the scan branch and the cells that the branch drives (the first buffer of the
# column chain to the mux, clock_trunk.tcl) are held against the resizer, and released while
# the pad goes in, which takes those cells' inputs over. With the mux alone released, the
# first pad to go in, the one that measures the pad cell's delay, stopped on the chain's held
# buffer (ODB-0370); up to run T21 no pad had been needed here.
set scan_loads {}
foreach iterm [[$block findNet $scan_net] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend scan_loads [[$iterm getInst] getName]
  }
}
pad_released [concat [list $adc_mux] $scan_loads] [list $scan_net] {
  pad_clock_root $scan_net BUFx12f_ASAP7_75t_L [list mean_pin_arrival $adc_pins scan_clk $corner] $target
}
