# times in ps, capacitances in fF

# shift clocks
# The tester drives both clock ports in phase at 100 MHz, so paths between them are timed as synchronous.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: scan enabled
set_case_analysis 1 [get_ports scan_en]
# both resets are held inactive while the chains shift
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]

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

# scan ports, north
# The tester changes scan_in up to 2 ns after the edge and strobes scan_out 2 ns before the next one.
# Chains 0 to 5 are core chains, chain 6 starts in the core domain and ends in the fabric domain, chain 7 is a fabric chain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set fabric_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$fabric_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs

# functional ports
# The tester holds them at a fifth of the period, like the scan ports.
set core_inputs [get_ports {frm_valid frm_data[*] frm_last req_valid req_data[*] scr_ready}]
set core_outputs [get_ports {frm_ready req_ready scr_valid scr_data[*]}]
set fabric_inputs [get_ports {prm_valid prm_data[*] pt_in_valid pt_in_data[*]}]
set fabric_outputs [get_ports {prm_ready pt_out_valid pt_out_data[*]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# paths between the clocks
# Chain 6 crosses from the core domain into the fabric domain through a lockup latch, and no chain crosses
# the other way. While scan_en is 1 every scan flop takes SI, so the fabric-to-core paths end only on data
# pins that capture nothing, and their hold is not checked.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
