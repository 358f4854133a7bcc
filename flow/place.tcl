set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl

# first placement, for the scan chains
global_placement -density $place_density -skip_io
save_stage 3_1_rough

stitch_scan_chains

# port buffers
# after the stitching, so that scan_in and the gated scan_out get theirs too; clk and the
# ports held by case analysis are left out
buffer_ports -inputs -outputs
# scan_out is constant in functional mode, so buffer_ports passes it by, but it shifts in test mode
foreach port [get_ports {scan_out[*]}] {
    insert_buffer -buffer_cell $scan_out_buffer -net [get_nets -of_objects $port] \
        -buffer_name scan_out_buffer -net_name scan_out_gated
}
global_connect
save_stage 3_2_scan

# timing-driven placement with the chains in
global_placement -density $place_density -timing_driven -incremental
save_stage 3_3_global

# electrical and setup repair with ideal clocks, then legal places
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
global_connect
check_supplies
check_macros
check_timing_setup

save_stage 3_place
write_verilog -remove_cells [list $tap_cell] $::env(FLOW_OUT)/3_place.v

# reports
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/wns.txt
report_tns > $reports/tns.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/paths.txt
report_design_area > $reports/area.txt

set flavors [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master eq $tap_cell} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        dict incr flavors $flavor
        incr total
    }
}
set report [open $reports/threshold.txt w]
dict for {flavor count} $flavors {
    puts $report [format "%-3s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report
