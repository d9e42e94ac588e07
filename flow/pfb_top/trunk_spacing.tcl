# TRUNK RULE ON A ROUTED-GLOBALLY DATABASE
# Run T9 was globally routed with the trunk at double width and spacing, which the detailed
# router could not finish (Rect Only on M4 and M5). This gives the trunk's nets the rule that
# clock_trunk.tcl now writes, double spacing alone, ahead of detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
create_ndr -name clock_trunk_spacing -spacing {M1:M9 *2}
set changed 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    assign_ndr -ndr clock_trunk_spacing -net [$net getName]
    incr changed
  }
}
if {$changed == 0} {
  error "trunk spacing: no net has the rule clock_trunk"
}
puts "Trunk spacing: $changed nets"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
