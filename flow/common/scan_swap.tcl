# Every plain flop becomes the scan flop of the same edge, drive and flavour. The instance
# keeps its name, its scan enable joins the scan_en port, and SI stays open until the
# chains are stitched after global placement. The kit has no scan flop with an
# asynchronous reset, so such flops stay plain and are listed.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

set swapped 0
set plain_left {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {[string match DFFASR* $plain]} {
    lappend plain_left [$inst getName]
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $plain -> edge drive flavour]} {
    if {[string match DFF* $plain]} {
      error "[$inst getName]: no scan twin for $plain"
    }
    continue
  }
  set scan [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan eq "NULL"} {
    error "[$inst getName]: SDF${edge}x${drive}_ASAP7_75t_$flavour is not loaded"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan flops: $swapped swapped, [llength $plain_left] with asynchronous reset left plain"
foreach name $plain_left {
  puts "  plain: $name"
}
