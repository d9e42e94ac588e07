# CLOCKS
# In shift mode the top drives both clock pins from scan_clk at the tree roots. Chains change
# trees only through lockup latches, which hold the data for half a scan period, so no
# offset window is needed between the two pins.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_half}]

set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift mode holds the scan enable high, which also opens the clock gates through their test
# enables.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The shares of the functional budgets are kept, at 60% of the scan period outside. The
# minimum delays are the functional ones, because the trees and flops are the same.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Inputs
set flop_inputs [get_ports {br_in_data[*] br_in_valid br_in_swap eq_phase rst_n rst_half_n \
  scan_in[*] reg_valid reg_write reg_addr[*] reg_wdata[*] eq_corr[*]}]
set_input_delay {*}$shift -max 6000 $flop_inputs
set_input_delay {*}$shift -min 0 $flop_inputs

set skew_inputs [get_ports {sk_data[*] sk_valid}]
set_input_delay {*}$shift -max 6000 $skew_inputs
set_input_delay {*}$shift -min 100 $skew_inputs

# Outputs
set outputs [get_ports {br_out_data[*] br_out_valid reg_rdata[*] reg_rvalid scan_out[*] \
  eq_data[*] eq_valid}]
set_output_delay {*}$shift -max 6000 $outputs
set_output_delay {*}$shift -min 0 $outputs
