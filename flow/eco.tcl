set flow_dir [file dirname [info script]]

set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/net_layers.tcl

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

# the layers of the route stage's net classes, for the nets that the repair reroutes
set_net_layers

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

# setup that the repair leaves short: threshold swaps on the cells of the worst path, which
# change no wire, since the flavors share their layout; a swap stays where setup gains and hold
# stays met in every scene
# in release 1.6's first eco run the repair's setup move on the port path into the divider's
# phase register took that path's fast-corner hold to 4.3 ps, under the 7 ps aim, so each round
# undid it; before the move the path's hold read 10.1 ps with both corners in the session and
# 13.7 ps with the fast corner alone, as sign-off judges it
proc worst_of {kind} {
    tcl::mathfunc::min {*}[lmap scene $::flow_scenes {worst_slack $kind -scene $scene}]
}

proc faster_flavor {cell} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $cell]} {
            return [string range $cell 0 end-[string length $from]]$to
        }
    }
    return ""
}

extract_parasitics {*}$extract_rules {*}$extract_options
set setup_left [worst_of -max]
if {$setup_left < $setup_margin} {
    note [format "setup %.1f ps after the repair: threshold swaps on the worst path" $setup_left]
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] in $ends || [catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
        if {[get_full_name $cell] ni $cells} {
            lappend cells [get_full_name $cell]
        }
    }
    foreach cell $cells {
        set from [get_property [get_cells $cell] ref_name]
        set to [faster_flavor $from]
        if {$to eq "" || [llength [get_lib_cells -quiet */$to]] == 0} continue
        set before [worst_of -max]
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$to] 0]
        set setup [worst_of -max]
        set hold [worst_of -min]
        if {$setup > $before && $hold >= 0} {
            note [format "%s: %s to %s, setup %.1f to %.1f ps, hold %.1f ps" $cell $from $to $before $setup $hold]
        } else {
            replace_cell [get_cells $cell] [lindex [get_lib_cells */$from] 0]
        }
        if {[worst_of -max] >= $setup_margin} break
    }
}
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
