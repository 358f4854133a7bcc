# clocks
create_clock -name clk -period 888.8 [get_ports clk]

# cfg_clk is defined on the clock buffer after the divider register, because the
# tree builder fails on a clock defined on a register's own output
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_reset.u_divider.u_cfg_clk_buf/Y]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# test_mode low selects cfg_clk at the test clock mux and the synchronized resets
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data input of every scan flop and leaves each clock
# gate to its enable
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the sram liberty is typical only, so the macros take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# port loads
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set cfg_reference [at_mean_arrival cfg_clk]
set test_budget [expr {0.40 * 888.8}]

# particle link
set particle_inputs [get_ports {part_in_valid part_in_data[*]}]
set_input_delay {*}$clk_reference -max 400 $particle_inputs
set_input_delay {*}$clk_reference -min 0 $particle_inputs
set_output_delay {*}$clk_reference -max 400 [get_ports part_in_ready]
set_output_delay {*}$clk_reference -min 0 [get_ports part_in_ready]

# grid load link
set grid_inputs [get_ports {grid_in_valid grid_in_data[*]}]
set_input_delay {*}$clk_reference -max 480 $grid_inputs
set_input_delay {*}$clk_reference -min 0 $grid_inputs
set_output_delay {*}$clk_reference -max 480 [get_ports grid_in_ready]
set_output_delay {*}$clk_reference -min 0 [get_ports grid_in_ready]

# force link
set force_outputs [get_ports {force_out_valid force_out_data[*]}]
set_input_delay {*}$clk_reference -max 445 [get_ports force_out_ready]
set_input_delay {*}$clk_reference -min 0 [get_ports force_out_ready]
set_output_delay {*}$clk_reference -max 445 $force_outputs
set_output_delay {*}$clk_reference -min 0 $force_outputs

# configuration clock phase
set_input_delay {*}$clk_reference -max 710 [get_ports cfg_phase]
set_input_delay {*}$clk_reference -min 0 [get_ports cfg_phase]

# axi4-lite slave
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
    s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
    s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$cfg_reference -max 710 $axil_inputs
set_input_delay {*}$cfg_reference -min 0 $axil_inputs
set_output_delay {*}$cfg_reference -max 710 $axil_outputs
set_output_delay {*}$cfg_reference -min 0 $axil_outputs

# test access
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$clk_reference -max $test_budget $test_inputs
set_input_delay {*}$clk_reference -min 0 $test_inputs
set_output_delay {*}$clk_reference -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {scan_out[*]}]

# resets
# each reset input clears only the first register of its three-flop synchronizer, at once,
# so the paths from the ports are only bounded to one clk period, from any clock latency.
# The two plain registers behind it sample the change as ordinary clk paths.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# the synchronizers absorb the release, so no hold or removal check applies at the port
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
