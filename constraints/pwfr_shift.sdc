# times in ps, capacitance in fF

# scan_clk
# In shift the test enables hold every clock gate open and the clock mux puts clk_core on
# the hclk tree, so one clock reaches every flop.
create_clock -name scan_clk -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode
# test_mode holds the clock gates open and selects clk_core at the clock mux.
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# memories
# The fakeram and fakeregfile models have a typical view only, so they get twice the derate.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port drivers and loads
# As in mode func: a BUFx4 outside each input and 5 fF on each output.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every port on scan_clk
# The tester drives and strobes every port, resets included, at 30% of the scan period.
set inputs [all_inputs -no_clocks]
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 3000 $inputs
set_input_delay {*}$scan_clock -min 0 $inputs
set_output_delay {*}$scan_clock -max 3000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]
