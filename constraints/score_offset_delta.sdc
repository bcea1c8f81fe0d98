# the score offset's delta alone, in ps
# Times count from the score buffer's clock arrival, so that a virtual clock without latency stands for it.
# They are the worst of the metal-only ECO's sign-off layout at SS under the updated kit
# (flow/feco_stage_timing.tcl, run feco-measure-1).
create_clock -name score_clk -period 943

# The new flops sit on their peers' clock nets, which arrive after the score buffer's: the merger's fifth
# stage by up to 41 ps and the parser's ungated clock and copy gates by up to 44 ps.
create_clock -name stage_clk -period 943 [get_ports stage_clk*]
set_clock_latency 41 [get_clocks stage_clk]
create_clock -name core_clk -period 943 [get_ports {parser_clk copy_clk* tag_clk*}]
set_clock_latency 44 [get_clocks core_clk]

# merged scores at the inverters ahead of the word register: 485 ps, against a clock arrival of 252 ps
set_input_delay 233 -clock score_clk [get_ports running*]

# register outputs of the parser and the mergers, about 100 to 180 ps after their clock
set_input_delay 200 -clock score_clk [get_ports {parser_reset merger_reset* hold_* set_2_n* first_4_n* last_4_n* kill_4_n* state_killed_n*}]

# word register: required 1133 ps at the least, less the 20 ps floor and the clock arrival, and less the 40 ps
# that the first layout of the delta (run feco-1) lost to placement and wires against this estimate
set_output_delay 123 -clock score_clk [get_ports word*]
