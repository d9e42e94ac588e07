# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_adc -period 1142.8 [get_ports clk_adc]

# clk_half is the divider's clock gate on clk_core, defined on the half-clock mux's output,
# so that the tree builder can start from it. The gate passes one clk_core high phase every
# other cycle: edges 1, 2 and 5 of clk_core, high for 500 ps in 2000 ps.
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clock_unit/u_half_mux/u_mux/Y]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_adc}]
set_clock_uncertainty -setup 40 [get_clocks clk_half]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_adc clk_half}]

# MODE
# Functional mode: the clock muxes pass the functional clocks, the scan
# enable is low and the tester holds scan_clk low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# DRIVERS AND LOADS
# Every port is driven by a buffer of about BUFx4 strength in the block next
# to it, and sees a few micrometres of wire and one input there, about 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, except at the
# ADC port, whose window is given against the clock at the pin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set half [at_mean_arrival clk_half]

# ADC INTERFACE
# The ADC bus changes no earlier than 40 ps and settles by 400 ps after each
# rise of clk_adc at the pin. It is captured on the falling edge.
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay -clock clk_adc -max 400 $adc_inputs
set_input_delay -clock clk_adc -min 40 $adc_inputs

# CONFIGURATION STREAM AND HALF_SYNC
set core_inputs [get_ports {cfg_in_data[*] cfg_in_sop cfg_in_valid cfg_out_ready half_sync}]
set_input_delay {*}$core -max 550 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_sop cfg_out_valid}]
set_output_delay {*}$core -max 550 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# EQUALIZER INTERFACE
# The output words are launched by each lane's clk_half word register. The
# equalizer holds its inputs 60 ps past its clock, hence the negative minimum.
set eq_inputs [get_ports {eq*_corr[*]}]
set_input_delay {*}$half -max 900 $eq_inputs
set_input_delay {*}$half -min 0 $eq_inputs

set eq_outputs [get_ports {eq*_data[*] eq*_valid}]
set_output_delay {*}$half -max 900 $eq_outputs
set_output_delay {*}$half -min -60 $eq_outputs

# SCAN PORTS
# The chains are idle in this mode. Each scan_in still reaches a lane's first scan flop
# through a port buffer and no top flop. The lane takes 400 ps of that path, so the input
# gets 450 ps outside and the top keeps about 100 ps for the buffer and the wire across the
# spine. Each scan_out comes from the last flop of a top segment, which can stand anywhere
# on the spine or in the north arm, and nothing samples it in this mode, so the output
# gets 100 ps outside and the wire to the notch most of the period.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 450 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 100 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Each lockup latch drives exactly one scan flop's SI, which scan_en = 0 deselects in this
# mode, and the flow's stitch checks that. The latch and that flop can be on different clocks
# or tree branches, so these paths get one core period without clock latency as their bound,
# and no hold check. The latches exist only after the chains are stitched. make
# exception-proof proves this structure on the routed netlists.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 1000 -ignore_clock_latency -from $lockup_latches
  # Deselected by scan_en in this mode, so no hold check applies.
  set_false_path -hold -from $lockup_latches
}

# RESETS
# Both reset pins are asynchronous and enter only their two-flop synchronizers.
# The input delay gives each path a start on its own clock.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_adc 0 [get_ports rst_adc_n]
set reset_inputs [get_ports {rst_core_n rst_adc_n}]

# The bound replaces the clock relation and keeps the wire to the first stage short.
set_max_delay 500 -from $reset_inputs
# The synchronizer resolves a release near the clock edge, so hold has no meaning.
# make exception-proof shows on the routed netlists that each pin reaches only its first stage.
set_false_path -hold -from $reset_inputs

# CLOCK-DOMAIN CROSSINGS
# clk_adc and clk_core are asynchronous. Every crossing ends at the first
# stage of a two-flop synchronizer, except the FIFO words, which are read two
# clk_core cycles after their synchronized write pointer.
set adc_to_core [get_pins {u_ingest/u_write_gray_sync/*/D u_ingest/u_write_hold_sync/*/D \
  u_ingest/u_overflow_sync/*/D u_ingest/out_data*/D u_ingest/out_valid*/D}]
set core_to_adc [get_pins {u_ingest/u_read_gray_sync/*/D u_ingest/u_read_idle_sync/*/D \
  u_ingest/u_core_reset_sync/*/D}]

# Write pointer, write hold, overflow toggle and FIFO words: one clk_core
# period without clock latency, so the offset of the two trees does not count.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_adc] -to $adc_to_core
# Synchronized or read long after they settle, so no hold check applies.
set_false_path -hold -from [get_clocks clk_adc] -to $adc_to_core

# Read pointer, read idle and the FIFO's core reset: one clk_core period
# without clock latency, for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_adc
# Synchronized on clk_adc, so no hold check applies.
set_false_path -hold -from [get_clocks clk_core] -to $core_to_adc
