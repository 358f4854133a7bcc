set flow_dir [file dirname [info script]]

set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $eco_setup_margin}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $eco_hold_margin}]
set log [open $reports/eco.txt w]

proc note {text} {
    puts "eco: $text"
    puts $::log $text
}

proc limit_violations {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]
}

# timing before, on extracted wires
set extract_rules [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extract_rules {*}$extract_options
note "input $::env(FLOW_DB)"
note "aims: setup $setup_margin ps, hold $hold_margin ps in every mode at SS and FF"
note [slack_line "before"]
set cells_before [count_cells]
lassign [limit_violations] slews capacitances fanouts
note "before: cells $cells_before, slew $slews, capacitance $capacitances, fanout $fanouts violations"

set misses {}
foreach scene $flow_scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    if {$setup < $setup_margin} {
        lappend misses [format "%s setup %.1f" $scene $setup]
    }
    if {$hold < $hold_margin} {
        lappend misses [format "%s hold %.1f" $scene $hold]
    }
}
if {$slews || $capacitances || $fanouts} {
    lappend misses "limits"
}

# a layout with nothing to repair leaves the stage as it came
if {![llength $misses]} {
    note "nothing to repair: the layout is written unchanged"
    close $log
    foreach suffix {odb def} {
        file copy -force [file rootname $::env(FLOW_DB)].$suffix $out/6_final.$suffix
    }
    write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/6_final.v
    exit
}
note "to repair: [join $misses {, }]"

# repair, routing only its changes
# the fillers leave first, so that new and resized cells find room
if {![llength $routed_repair]} {
    error "eco: the stage hook names no repair on extracted wires"
}
remove_fillers
{*}$routed_repair -setup_margin $setup_margin -hold_margin $hold_margin
set router_violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $reports/eco_antenna.txt]

filler_placement $filler_cells
check_placement
global_connect
check_supplies
check_macros

# the database and the layout are written ahead of the last extraction
save_stage 6_final
write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/6_final.v

# timing after
extract_parasitics {*}$extract_rules {*}$extract_options
note [slack_line "after"]
lassign [limit_violations] slews capacitances fanouts
note "after: cells [count_cells] ([format %+d [expr {[count_cells] - $cells_before}]]),\
    slew $slews, capacitance $capacitances, fanout $fanouts violations"
note "router violations $router_violations, antenna violations $antenna_violations"
close $log
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} > $reports/setup_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} > $reports/hold_ff.txt
report_checks -path_delay min -scenes SS -group_path_count 5 -fields {slew cap fanout} > $reports/hold_ss.txt
report_checks -path_delay min -scenes FF_shift -group_path_count 5 -fields {slew cap fanout} > $reports/hold_ff_shift.txt
report_checks -path_delay min -scenes FF_capture -group_path_count 5 -fields {slew cap fanout} > $reports/hold_ff_capture.txt
report_design_area > $reports/area.txt
