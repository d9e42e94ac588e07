# CLOCKS
# In shift mode the clock muxes put scan_clk at the root of every tree, the
# divided one included.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# scan_mode is static in test and scan_en selects shift. The tester holds the
# functional clock pins low.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {clk_core clk_adc}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port on scan_clk, with 60% of the
# period outside as in the functional budgets. The minimum delays are the
# functional ones, because the trees and flops are the same.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

set data_inputs [get_ports {scan_in[*] cfg_in_data[*] cfg_in_sop cfg_in_valid cfg_out_ready \
  half_sync eq*_corr[*]}]
set_input_delay {*}$shift -max 6000 $data_inputs
set_input_delay {*}$shift -min 0 $data_inputs

# The ADC bus reaches only the falling-edge capture flops, half a period
# after the launch, so it gets 60% of that half.
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$shift -max 3000 $adc_inputs
set_input_delay {*}$shift -min 0 $adc_inputs

set data_outputs [get_ports {scan_out[*] cfg_in_ready cfg_out_data[*] cfg_out_sop \
  cfg_out_valid eq*_data[*] eq*_valid}]
set_output_delay {*}$shift -max 6000 $data_outputs
set_output_delay {*}$shift -min 0 $data_outputs

# RESETS
# The synchronizers are bypassed in shift, but the reset pins still reach
# their first stages.
set reset_inputs [get_ports {rst_core_n rst_adc_n}]
set_input_delay -clock scan_clk 0 $reset_inputs

# The bound replaces the clock relation and keeps the wire to the first stage short.
set_max_delay 500 -from $reset_inputs
# The synchronizer resolves a release near the clock edge, so hold has no meaning.
# make exception-proof shows on the routed netlists that each pin reaches only its first stage.
set_false_path -hold -from $reset_inputs
