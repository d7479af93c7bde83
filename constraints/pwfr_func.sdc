# times in ps, capacitance in fF

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_psn and clk_ac
# Generated on the divider gates' outputs, so each edge is a clk_core edge.
set psn_gate [get_pins -of_objects [get_cells {u_clock_reset?u_psn_div?u_cell}] -filter "direction == output"]
set ac_gate [get_pins -of_objects [get_cells {u_clock_reset?u_ac_div?u_cell}] -filter "direction == output"]
create_generated_clock -name clk_psn -source [get_ports clk_core] -edges {1 2 5} $psn_gate
create_generated_clock -name clk_ac -source [get_ports clk_core] -edges {1 2 9} $ac_gate
set_clock_uncertainty -setup 56.5 [get_clocks clk_psn]
set_clock_uncertainty -setup 113 [get_clocks clk_ac]
set_clock_uncertainty -hold 10 [get_clocks {clk_psn clk_ac}]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# functional mode
# test_mode selects hclk at the clock mux and closes the test enables of the gates.
set_case_analysis 0 [get_ports test_mode]
# scan_en selects the functional data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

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
# The neighbours drive with a BUFx4 and register the outputs next to the edge: 5 fF is a
# BUFx4 input and about 20 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# psn interface
set psn_inputs [get_ports {psn_rx_data* psn_rx_valid psn_rx_sop psn_rx_eop psn_rx_empty* psn_rx_err psn_tx_ready}]
set psn_outputs [get_ports {psn_tx_data* psn_tx_valid psn_tx_sop psn_tx_eop psn_tx_empty* psn_tx_err psn_rx_ready}]
set psn_clock [at_mean_arrival clk_psn]
set_input_delay {*}$psn_clock -max 750 $psn_inputs
set_input_delay {*}$psn_clock -min 0 $psn_inputs
set_output_delay {*}$psn_clock -max 750 $psn_outputs
set_output_delay {*}$psn_clock -min 0 $psn_outputs

# ac interface
set ac_inputs [get_ports {ac_rx_data* ac_rx_valid ac_rx_sop ac_rx_eop ac_rx_empty* ac_rx_pw* ac_rx_len* ac_rx_err ac_tx_ready}]
set ac_outputs [get_ports {ac_tx_data* ac_tx_valid ac_tx_sop ac_tx_eop ac_tx_empty* ac_tx_pw* ac_tx_err ac_rx_ready}]
set ac_clock [at_mean_arrival clk_ac]
set_input_delay {*}$ac_clock -max 1880 $ac_inputs
set_input_delay {*}$ac_clock -min 0 $ac_inputs
set_output_delay {*}$ac_clock -max 1880 $ac_outputs
set_output_delay {*}$ac_clock -min 0 $ac_outputs

# ahb interface
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set ahb_clock [at_mean_arrival hclk]
set_input_delay {*}$ahb_clock -max 1800 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 1800 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# div_sync
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 420 [get_ports div_sync]
set_input_delay {*}$core_clock -min 0 [get_ports div_sync]

# hclk crossings
# The AHB request and acknowledge pass two-flop synchronizers and the address, write data
# and read data are held until the far side has seen the handshake, so no path is timed
# against the other clock's edges. The skew among held bits is bounded to one clk_core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# asynchronous resets
# Each reset input only enters the first stage of its reset synchronizers; the bound keeps
# the input wire within one clk_core period of every synchronizer it reaches. hresetn also
# holds ahb_hreadyout high through a gate. It rises on an hclk edge, as AHB resets do, so
# that path gets the AHB ports' budget of 1.8 ns in and 1.8 ns out within the hclk period.
set reset_ports [get_ports {rst_core_n rst_psn_n rst_ac_n hresetn}]
set_max_delay 941 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
set_max_delay 2200 -from [get_ports hresetn] -to [get_ports ahb_hreadyout]

# scan ports
# The chains shift only in mode shift; here scan_en is held at 0, so these ports carry no
# functional data and get the shift budget's 30% of the period on clk_core.
set_input_delay {*}$core_clock -max 282 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 282 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
