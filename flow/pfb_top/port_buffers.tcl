# SCAN PORT BUFFERS
# The stitch drives each scan_out from its chain's last flop, and scan_clk meets the clock
# muxes directly, so each gets a buffer at its pin, as every other port has.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name] && $name ne "scan_clk"} {
    continue
  }
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_[regsub -all {\W} $name _]]
  set new_net [odb::dbNet_create $block [$buffer getName]_net]
  $new_net setSigType [$net getSigType]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$name eq "scan_clk"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
  } else {
    $bterm disconnect
    $bterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
}
