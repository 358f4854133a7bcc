# a bad input for flow/clock_report.tcl: the wire into one bank's clock pin is
# given 400 ps, so that pin arrives over the clk limit while every register
# keeps its arrival
set late_pin [get_pins u_grid_store.u_bank_5.u_macro/clk]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
set_assigned_delay -net -from $late_driver -to $late_pin 400
