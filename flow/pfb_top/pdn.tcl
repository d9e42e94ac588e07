# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and M7 straps that run north to
# south over the whole L, lanes included. The M7 straps are the block's
# supply pins, and the grid has nothing above them.
define_pdn_grid -name top -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# pdngen centres the first strap of a layer, the VSS one, at the core's
# west edge plus the offset.
set block [ord::get_db_block]
set core_x [[$block getCoreArea] xMin]

# M5 AND M6 STRAPS
# A rail reaches M5 through a via stack of about 20 ohm, which sets the drop
# under a strong cell. The M5 straps therefore stand at half the lane's
# pitch, and M6 follows to take up the SRAMs' current from the M5 straps
# over them. The first M5 pair stands on the notch's east face, where the
# clk_adc root buffers sit at the row ends beside their pin.
set notch_y [ord::microns_to_dbu $::env(PFB_NOTCH_Y)]
set face_x [[$block getDieArea] xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y} {
    set face_x [expr {min($face_x, [$box xMin])}]
  }
}
set m5_pitch [ord::microns_to_dbu 2.7]
set m5_offset [expr {($face_x + [ord::microns_to_dbu 0.2] - $core_x) % $m5_pitch}]

add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 \
  -offset [ord::dbu_to_microns $m5_offset]

# At the lane's offset of 0.513 the last VSS strap overhangs the core's north
# edge and loses its vias to M5.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.783

# M7 STRAPS
# The IR analysis puts a lane's current at the middle of each of its M6 pins,
# so one M7 pair straddles the centre line of the lane column.
set lane_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfb_lane"} {
    set box [$inst getBBox]
    lappend lane_centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength [lsort -unique $lane_centres]] != 1} {
  error "pdn.tcl: expected one column of pfb_lane instances, found centres at {$lane_centres}"
}
set m7_pitch [ord::microns_to_dbu 10.8]
set m7_half_pair [ord::microns_to_dbu [expr {(0.544 + 0.128) / 2}]]
set m7_offset [expr {([lindex $lane_centres 0] - $m7_half_pair - $core_x) % $m7_pitch}]

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 \
  -offset [ord::dbu_to_microns $m7_offset]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default M6 to M7 via arrays break the deck's V6 spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# LANES
# Each lane ends its grid on M6 straps, which are its supply pins. The core
# grid's M7 straps cross it and drop onto them. The halo is half the 1.08 um
# by which the rows stop short of a macro, so that the M5 straps reach the
# outermost rail of each channel.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {pfb_lane} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The SRAM supply pins are M4 bars across the macro, joined from the M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_256x32} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid srams -layers {M4 M5}
