# clocks
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# capture mode
# test_mode high passes clk through the test clock mux and the reset ports around
# their synchronizers, so every register captures on clk
set_case_analysis 1 [get_ports test_mode]
# scan_en low selects the functional data input of every scan flop and leaves each clock
# gate to its enable, as in the functional mode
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
# the reset ports are timed as data inputs here, because a pattern may change them
# between shift and capture and the bypass carries them to the registers in one cycle
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$clk_reference -max 4000 $data_inputs
set_input_delay {*}$clk_reference -min 0 $data_inputs
set_output_delay {*}$clk_reference -max 4000 [all_outputs]
set_output_delay {*}$clk_reference -min 0 [all_outputs]
