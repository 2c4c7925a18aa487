# pcc, scan shift mode
source [file join [file dirname [info script]] common.sdc]

# sclk
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 300 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

# Shift mode: the clock selects pass sclk to every register, and every scan
# flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped while the chains shift.
set_case_analysis 0 [get_ports {pclk rclk}]

# register files
# The register file has a typical view only, so its delays get twice the
# cells' derate and its setup and hold times grow by the same share.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# ports, sclk
# The tester's side of every pin, pad and board included, gets 4 ns of the
# shift cycle, which leaves 5.7 ns for the longest route across the die.
set sclk_mean [at_mean_arrival sclk]
set inputs [get_ports {prst_n probe_* egress_ready rrst_n ring_in_valid ring_in_data* ring_out_ready scan_in*}]
set_input_delay {*}$sclk_mean -max 4000 $inputs
set_input_delay {*}$sclk_mean -min 0 $inputs
set_output_delay {*}$sclk_mean -max 4000 [all_outputs]
# The outputs take 60 ps of hold margin. At the chip their budgets count
# from the mean sclk arrival over both levels, which the lanes' registers
# set, and a lane register as reference shares only the top's sclk trunk
# with the top's output registers: flat timing of both levels' layouts
# (flow of f067993 with the routed sclk balance) left egress_data 58.2 ps
# short of hold at the slow corner with no margin. Their functional budgets
# on pclk4 leave room for the buffers.
set_output_delay {*}$sclk_mean -min -60 [all_outputs]
