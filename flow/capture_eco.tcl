set flow_dir [file dirname [info script]]

# release 1.0's stage preamble: its routed database with the functional and shift modes
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $eco_setup_margin}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $eco_hold_margin}]
set log [open $reports/capture_eco.txt w]

proc note {text} {
    puts "capture eco: $text"
    puts $::log $text
}

# capture mode beside the two others
foreach sdc $::env(FLOW_CAPTURE_SDC) {
    read_sdc -mode capture $sdc
}
define_scene SS_capture -mode capture -liberty $slow_libraries
define_scene FF_capture -mode capture -liberty [concat $fast_libraries $macro_masters]
set_mode capture
set_propagated_clock [all_clocks]
set_mode func
set scenes {SS FF SS_shift FF_shift SS_capture FF_capture}

proc scene_slacks {label} {
    foreach scene $::scenes {
        note [format "%-7s %-10s setup %8.1f (%.1f)  hold %7.1f (%.1f)" $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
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
scene_slacks before
set cells_before [count_cells]
lassign [limit_violations] slews capacitances fanouts
note "before: cells $cells_before, slew $slews, capacitance $capacitances, fanout $fanouts violations"

set setup_misses {}
set hold_misses {}
foreach scene $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    if {$setup < $setup_margin} {
        lappend setup_misses [format "%s setup %.1f" $scene $setup]
    }
    if {$hold < $hold_margin} {
        lappend hold_misses [format "%s hold %.1f" $scene $hold]
    }
}
if {$slews || $capacitances || $fanouts} {
    error "capture eco: the start layout breaks a slew, capacitance or fanout limit, which this eco does not repair"
}

# a layout with nothing to repair leaves the stage as it came
if {![llength $setup_misses] && ![llength $hold_misses]} {
    note "nothing to repair: the layout is written unchanged"
    close $log
    foreach suffix {odb def} {
        file copy -force [file rootname $::env(FLOW_DB)].$suffix $out/7_final.$suffix
    }
    write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/7_final.v
    exit
}
note "to repair: [join [concat $setup_misses $hold_misses] {, }]"

# every cell of the start, with its master and place
# the fillers leave first, so that new cells find room
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the extracted wires, with the global routes open for the changes
global_route -start_incremental
if {[llength $setup_misses]} {
    repair_timing -setup -setup_margin $setup_margin {*}$eco_setup_options
}
if {[llength $hold_misses]} {
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$eco_hold_options
}

# only new cells are legalized
# every cell of the start is locked, resized ones too, since a resize keeps the footprint
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the changes against the start
set added 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
note "changes: $added cells added, $removed removed, $resized resized, [llength $moved] moved"
if {[llength $moved] || $removed} {
    error "capture eco: cells of the start moved or left: [lrange $moved 0 9]"
}

# route the changed nets only
global_route -end_incremental
detailed_route -output_drc $reports/capture_eco_drc.rpt -verbose 1
set router_violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $reports/capture_eco_antenna.txt]

filler_placement $filler_cells
check_placement
global_connect
check_supplies
check_macros

# the database and the layout are written ahead of the last extraction
save_stage 7_final
write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/7_final.v

# timing after
extract_parasitics {*}$extract_rules {*}$extract_options
scene_slacks after
lassign [limit_violations] slews capacitances fanouts
note "after: cells [count_cells] ([format %+d [expr {[count_cells] - $cells_before}]]),\
    slew $slews, capacitance $capacitances, fanout $fanouts violations"
note "router violations $router_violations, antenna violations $antenna_violations"
close $log
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} > $reports/hold_$scene.txt
}
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} > $reports/setup_SS.txt
report_design_area > $reports/area.txt
