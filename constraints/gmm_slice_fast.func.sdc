# times in ps, capacitances in fF

# core clock
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fab_clk -period 1250 [get_ports fab_clk]
set_clock_uncertainty -setup 37.5 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# the macros have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads
# Each output drives the neighbouring block's input register across the abutment, taken as 5 fF of pin and wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# decoder links, north
set core_inputs [get_ports {frm_valid frm_data[*] frm_last req_valid req_data[*] scr_ready}]
set core_outputs [get_ports {frm_ready req_ready scr_valid scr_data[*]}]
set_input_delay {*}$core_outside -max 380 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 380 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# parameter stream, south
set stream_inputs [get_ports {prm_valid prm_data[*]}]
set_input_delay {*}$fabric_outside -max 550 $stream_inputs
set_input_delay {*}$fabric_outside -min 0 $stream_inputs
set_output_delay {*}$fabric_outside -max 550 [get_ports prm_ready]
set_output_delay {*}$fabric_outside -min 0 [get_ports prm_ready]

# pass-through bus, west in and east out
set pass_inputs [get_ports {pt_in_valid pt_in_data[*]}]
set pass_outputs [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay {*}$fabric_outside -max 625 $pass_inputs
set_input_delay {*}$fabric_outside -min 0 $pass_inputs
set_output_delay {*}$fabric_outside -max 625 $pass_outputs
set_output_delay {*}$fabric_outside -min 0 $pass_outputs

# scan ports, north
# They carry nothing while scan_en is 0, and are held to the decoder links' budget beside them.
# Chains 0 to 5 are core chains, chain 6 starts in the core domain and ends in the fabric domain, chain 7 is a fabric chain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set fabric_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 380 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$fabric_outside -max 380 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 380 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$fabric_outside -max 380 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs

# resets
# Both resets assert asynchronously and are released through synchronizers, so they are bounded to one core period.
# Each also takes a zero input delay on its own clock, because the timer leaves a scan flop's data pin unconstrained
# when only an unclocked port reaches it, as at the fabric copy of the core reset.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fab_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# crossings between the clocks
# Every path between the domains ends on a synchronizer or on FIFO words that a synchronized Gray pointer qualifies.
# Each is bounded to one core period, the faster clock, so a pointer's bits settle within one cycle of either side.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
