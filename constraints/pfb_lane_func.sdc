# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
# clk_half is high for the first half of every other clk_core cycle, as the top's divider
# gate passes it.
create_clock -name clk_half -period 2000 -waveform {0 500} [get_ports clk_half]

# clk_half is divided at the top and reaches this pin within 30 ps of clk_core at every
# corner. The on-chip variation of the two trunks after the divider adds about 35 ps, so an
# early and a late source latency of 65 ps either way cover every offset that the top can
# deliver, and the paths between the two clocks close when the lane is timed alone.
set_clock_latency -source -early -65 [get_clocks clk_half]
set_clock_latency -source -late 65 [get_clocks clk_half]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_half]
set_clock_uncertainty -hold 10 [get_clocks clk_half]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode holds the scan enable low. The scan flops' SI checks have no condition in
# the library, so the shift paths are still timed and repaired in this mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Every lane input is driven by a top-level buffer or flop of about this strength, and every
# output sees the channel wire (up to 12 um) and one top-level input, about 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port is registered on at least one side of the boundary, so a boundary path is one
# flop, the channel wire and little logic. Budgets count from the mean clock arrival at the
# lane's registers, and the outside share of each path is:
#
#   interface                launched by            captured by              outside
#   br_in_*, reg_* inputs,   top flop               lane flop                600 ps
#     eq_phase, rst_n,
#     scan_in
#   sk_*                     skew-line SRAM and     lane flop                650 ps
#                            two mux levels
#   eq_corr                  top clk_half flop      lane clk_core flop,      500 ps
#                                                   1000 ps later
#   rst_half_n               top clk_half flop      lane clk_half flop       1000 ps
#   br_out_*, reg_rdata,     lane flop              top flop, after the      600 ps
#     reg_rvalid, scan_out                          DFT's first adder
#   eq_data, eq_valid        lane clk_half flop     equalizer, 900 ps        1200 ps
#                                                   output delay at the top
#
# The top's clock-to-output at SS is about 60 ps and its longest channel route, from the
# spine centre to the farthest lane, about 250 ps with repeaters, so 600 ps leaves the top
# about 300 ps of margin and the lane 370 ps after uncertainty for an input buffer and its
# wire to the first flop. The skew-line path is the SRAM's read (218 ps typical, 240 ps
# with the 10% derate) less the 35 ps lead of the SRAM tap, two AO22 levels and a short
# wire, about 330 ps, and 650 ps keeps a margin for that estimate. eq_data leaves the lane
# 800 ps after the clk_half edge, which gives the top 300 ps for the strip to the east
# edge before its own 900 ps output delay. The lane needs the 800 ps because the same
# paths carry about 140 ps of hold buffers at FF (below), which take about three times that
# at SS.
#
# Hold: each side promises that its launching flops change a port no earlier than the mean
# clock arrival, so the minimum outside delay is 0 and the capturing side pads its own
# paths. The skew-line inputs are the exception, because the SRAM's read delay (196 ps at
# the 10% early derate, less the 35 ps tap lead) is always in front of them, and 100 ps is
# taken. The clk_half window above applies at both ends of the eq_data and rst_half_n
# paths, so these are held about 140 ps past the clock in the lane, which also covers the
# equalizer's 60 ps receiver hold at the top.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set half [at_mean_arrival clk_half]

# Inputs
set core_inputs [get_ports {br_in_data[*] br_in_valid br_in_swap eq_phase rst_n scan_in[*] \
  reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core -max 600 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set skew_inputs [get_ports {sk_data[*] sk_valid}]
set_input_delay {*}$core -max 650 $skew_inputs
set_input_delay {*}$core -min 100 $skew_inputs

set_input_delay {*}$half -max 500 [get_ports {eq_corr[*]}]
set_input_delay {*}$half -min 0 [get_ports {eq_corr[*]}]

set_input_delay {*}$half -max 1000 [get_ports rst_half_n]
set_input_delay {*}$half -min 0 [get_ports rst_half_n]

# Outputs
set core_outputs [get_ports {br_out_data[*] br_out_valid reg_rdata[*] reg_rvalid scan_out[*]}]
set_output_delay {*}$core -max 600 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set half_outputs [get_ports {eq_data[*] eq_valid}]
set_output_delay {*}$half -max 1200 $half_outputs
set_output_delay {*}$half -min 0 $half_outputs
