# Macros first, since the east-edge pins follow the lanes' own pins.
source $::env(PFB_TOP_FLOW)/macros.tcl
source $::env(PFB_TOP_FLOW)/pins.tcl

# NOTCH
# Tracks and routing cells cover the die's bounding box, so every routing
# layer gets an obstruction over the notch. It stops short of the two inner
# faces, so that the ADC and clock pins there stay reachable from inside.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set clearance 0.1
set notch_x [ord::microns_to_dbu [expr { $::env(PFB_NOTCH_X) - $clearance }]]
set notch_y [ord::microns_to_dbu [expr { $::env(PFB_NOTCH_Y) - $clearance }]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $notch_x $notch_y
}
