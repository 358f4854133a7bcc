# port paths of the routed block and of its timing model, both timed from the clk port

# clocks
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]

# derates
# the timing model carries these derates in its port checks but not in its clock to output
# arcs, and -cell_check is left off, so on the model they scale the output arcs alone
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# port slews and loads
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]

# particle link
set particle_inputs [get_ports {part_in_valid part_in_data[*]}]
set_input_delay -clock clk -max 400 $particle_inputs
set_input_delay -clock clk -min 0 $particle_inputs
set_output_delay -clock clk -max 400 [get_ports part_in_ready]
set_output_delay -clock clk -min 0 [get_ports part_in_ready]

# force link
set force_outputs [get_ports {force_out_valid force_out_data[*]}]
set_input_delay -clock clk -max 445 [get_ports force_out_ready]
set_input_delay -clock clk -min 0 [get_ports force_out_ready]
set_output_delay -clock clk -max 445 $force_outputs
set_output_delay -clock clk -min 0 $force_outputs
