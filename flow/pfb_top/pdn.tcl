# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 as in the lane, and M7 straps that run
# north to south over the whole L, lanes included. The M7 straps are the
# block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default M6 to M7 via arrays break the deck's V6 spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# LANES
# Each lane ends its grid on M6 straps, which are its supply pins. The core
# grid's M7 straps cross it and drop onto them.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {pfb_lane} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The SRAM supply pins are M4 bars across the macro, joined from the M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_256x32} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
