# port paths of the routed block and of its timing model, both timed from the clk port

# clocks
create_clock -name clk -period 888.8 [get_ports clk]
# the block makes cfg_clk from clk at the divider, which the model has no pin for, so it is
# defined in the block alone. Both views time the axi4-lite ports against clk, and the block's
# timer pairs the closest clk and cfg_clk edges, so those paths get one clk period in both.
set divider_buffer [get_pins -quiet u_clock_reset.u_divider.u_cfg_clk_buf/Y]
if {[llength $divider_buffer]} {
    create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 $divider_buffer
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]

# derates
# none here: flow/port_arcs.tcl sets the sign-off's derates on the routed block alone, because a
# tile uses the timing model with no derate on its instance

# port slews and loads
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]

# particle link
set particle_inputs [get_ports {part_in_valid part_in_data[*]}]
set_input_delay -clock clk -max 400 $particle_inputs
set_input_delay -clock clk -min 0 $particle_inputs
set_output_delay -clock clk -max 400 [get_ports part_in_ready]
set_output_delay -clock clk -min 0 [get_ports part_in_ready]

# grid load link
set grid_inputs [get_ports {grid_in_valid grid_in_data[*]}]
set_input_delay -clock clk -max 480 $grid_inputs
set_input_delay -clock clk -min 0 $grid_inputs
set_output_delay -clock clk -max 480 [get_ports grid_in_ready]
set_output_delay -clock clk -min 0 [get_ports grid_in_ready]

# force link
set force_outputs [get_ports {force_out_valid force_out_data[*]}]
set_input_delay -clock clk -max 445 [get_ports force_out_ready]
set_input_delay -clock clk -min 0 [get_ports force_out_ready]
set_output_delay -clock clk -max 445 $force_outputs
set_output_delay -clock clk -min 0 $force_outputs

# configuration clock phase
set_input_delay -clock clk -max 710 [get_ports cfg_phase]
set_input_delay -clock clk -min 0 [get_ports cfg_phase]

# axi4-lite slave
# the functional 710 ps outside, but against clk, so setup has one clk period here where the
# functional constraints give it one cfg_clk period
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
    s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
    s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay -clock clk -max 710 $axil_inputs
set_input_delay -clock clk -min 0 $axil_inputs
set_output_delay -clock clk -max 710 $axil_outputs
set_output_delay -clock clk -min 0 $axil_outputs
