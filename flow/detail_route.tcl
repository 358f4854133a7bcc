set flow_dir [file dirname [info script]]

# constraints with the tree in place
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

set block [ord::get_db_block]

# the router's own repair on the routed design, if it has one
set routed_repair {}
if {[info exists ::env(FLOW_STAGE_HOOK)]} {
    source $::env(FLOW_STAGE_HOOK)
}

# reports beside those of global route, which share the folder
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

source $flow_dir/corners.tcl
add_shift_mode
set_propagated_clock [all_clocks]

proc count_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            incr count
        }
    }
    return $count
}

proc slack_line {label} {
    set line $label
    foreach scene {SS FF} {
        append line [format " | %s setup %.1f (%.1f) hold %.1f (%.1f)" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    append line [format " | FF_shift hold %.1f (%.1f)" \
        [worst_slack -min -scene FF_shift] [total_negative_slack -min -scene FF_shift]]
    return $line
}

# detailed route
# the tracks and guides come from the global route database, and the layers from the settings
set route_started [clock seconds]
detailed_route -output_drc $reports/final_route_drc.rpt -verbose 1
puts [format "route: detailed route took %.1f minutes" [expr {([clock seconds] - $route_started) / 60.0}]]

# repair of small misses on extracted wires
# the step routes its own changes, so the misses that routing opened are mended before the fill
if {[llength $routed_repair]} {
    set before [count_cells]
    {*}$routed_repair
    puts "route: repair on the routed design added [expr {[count_cells] - $before}] cells"
}
set router_violations [detailed_route_num_drvs]
puts "route: $router_violations router violations"
save_stage 5_2_route

# antennas
set antenna_violations [check_antennas -report_file $reports/final_antenna.txt]
puts "route: $antenna_violations antenna violations"

# fillers
# the decaps draw metal only on m1 inside their own outline, and no signal wire runs below m2,
# so they can follow the route and take most gaps in few instances
# each threshold flavor has its own, because a filler must match the implant of its neighbours
set filler_cells {}
foreach flavor {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${size}_ASAP7_75t_$flavor
    }
}
filler_placement $filler_cells
check_placement

# supplies
global_connect
check_supplies
check_macros

# final database, layout and netlist
save_stage 6_final
write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/6_final.v

# timing on extracted wires
# the database and the layout are written first, because extraction drops the router's patches
set extract_options [expr {[info exists ::extract_options] ? $::extract_options : {}}]
extract_parasitics {*}$extract_options -ext_model_file $platform_dir/rcx_patterns.rules
set summary [open $reports/final_summary.txt w]
puts $summary [slack_line "detailed route"]
puts $summary "cells [count_cells]"
puts $summary "antenna violations $antenna_violations"
puts $summary "router violations $router_violations"
close $summary
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} > $reports/final_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} > $reports/final_hold_ff.txt
report_checks -path_delay min -scenes SS -group_path_count 5 -fields {slew cap fanout} > $reports/final_hold_ss.txt
report_checks -path_delay min -scenes FF_shift -group_path_count 5 -fields {slew cap fanout} > $reports/final_hold_ff_shift.txt
report_design_area > $reports/final_area.txt
