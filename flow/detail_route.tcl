set flow_dir [file dirname [info script]]

# constraints with the tree in place
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

# reports beside those of global route, which share the folder
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

# detailed route
# the tracks and guides come from the global route database, and the layers from the settings
set route_started [clock seconds]
detailed_route -output_drc $reports/final_route_drc.rpt -verbose 1
puts [format "route: detailed route took %.1f minutes" [expr {([clock seconds] - $route_started) / 60.0}]]
set router_violations [detailed_route_num_drvs]
puts "route: $router_violations router violations"
save_stage 5_2_route

# antennas
set antenna_violations [check_antennas -report_file $reports/final_antenna.txt]
puts "route: $antenna_violations antenna violations"

# fillers
filler_placement $filler_cells
check_placement

# supplies
global_connect
check_supplies
check_macros

save_stage 5_3_fill
set summary [open $reports/final_summary.txt w]
puts $summary "cells [count_cells]"
puts $summary "antenna violations $antenna_violations"
puts $summary "router violations $router_violations"
close $summary
