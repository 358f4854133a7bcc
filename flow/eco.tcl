# eco on the routed database, timed as the sign-off times it
# - parasitics: those of flow/parasitics.tcl, the sign-off's extraction, read in place of the
#   router's own; on release 1.6's delivered layout the router's extraction read the worst hold
#   at FF 4.1 ps better than the sign-off, on the same path, the same libraries and the same
#   constraints (runs/14_eco_timing.rst)
# - constraints: each mode at each corner as a session of its own resolved them
#   (flow/scene_timing.tcl), so that the port budgets count from the reference register that
#   the sign-off chooses at that corner, and each corner's mode has a scene of its own
# each round repairs, routes its changes, and is extracted again by the sign-off's extraction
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
set scene_dir $::env(ECO_SCENES)
set log [open $reports/eco.txt w]

proc note {text} {
    puts "eco: $text"
    puts $::log $text
}

proc limit_violations {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]
}

# the sign-off's parasitics of the layout as it stands
proc signoff_parasitics {name} {
    set def $::out/$name.def
    set spef $::out/$name.spef
    write_def $def
    set ::env(PARASITICS_DEF) $def
    set ::env(PARASITICS_SPEF) $spef
    exec openroad -no_splash -threads 1 -exit $::flow_dir/parasitics.tcl > $::out/$name.parasitics.log 2>@1
    read_spef $spef
}

# the input's parasitics come from the stage's inputs
read_spef $::env(ECO_SPEF)

# scenes: the functional mode at SS came with setup.tcl, the other modes and corners from the
# resolved constraints
set slow_libraries [lmap library [get_libs *] {get_name $library}]
read_cell_libraries FF
set fast_libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    if {$name ni $slow_libraries} {
        lappend fast_libraries $name
    }
}
set fast_libraries [concat $fast_libraries $macro_masters]
define_scene SS -mode func -liberty $slow_libraries
set flow_scenes {SS}
foreach {scene mode} {FF func_FF SS_shift shift_SS FF_shift shift_FF SS_capture capture_SS FF_capture capture_FF} {
    read_sdc -mode $mode $scene_dir/$mode.sdc
    define_scene $scene -mode $mode -liberty [expr {[string match SS* $scene] ? $slow_libraries : $fast_libraries}]
    lappend flow_scenes $scene
}
foreach mode {func func_FF shift_SS shift_FF capture_SS capture_FF} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
read_spef $::env(ECO_SPEF)

# the layers of the route stage's net classes, for the nets that the repair reroutes
set_net_layers

proc scene_line {label} {
    set line $label
    foreach scene $::flow_scenes {
        append line [format " | %s setup %.1f hold %.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return $line
}

proc worst_of {kind} {
    tcl::mathfunc::min {*}[lmap scene $::flow_scenes {worst_slack $kind -scene $scene}]
}

proc misses {} {
    set found {}
    foreach scene $::flow_scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        if {$setup < $::setup_margin} {
            lappend found [format "%s setup %.1f" $scene $setup]
        }
        if {$hold < $::hold_margin} {
            lappend found [format "%s hold %.1f" $scene $hold]
        }
    }
    if {[llength [lsearch -all -inline -not -exact [limit_violations] 0]]} {
        lappend found "limits"
    }
    return $found
}

note "input $::env(FLOW_DB)"
note "aims: setup $setup_margin ps, hold $hold_margin ps in every mode at SS and FF, on the sign-off's parasitics"
note [scene_line "before"]
set cells_before [count_cells]
lassign [limit_violations] slews capacitances fanouts
note "before: cells $cells_before, slew $slews, capacitance $capacitances, fanout $fanouts violations"

# a layout with nothing to repair leaves the stage as it came
set to_repair [misses]
if {![llength $to_repair]} {
    note "nothing to repair: the layout is written unchanged"
    close $log
    foreach suffix {odb def} {
        file copy -force [file rootname $::env(FLOW_DB)].$suffix $out/6_final.$suffix
    }
    write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/6_final.v
    exit
}

# rounds of repair, each routing only its changes; the fillers leave first, so that new and
# resized cells find room
set rounds 3
set router_violations 0
for {set round 1} {$round <= $rounds && [llength $to_repair]} {incr round} {
    note "round $round, to repair: [join $to_repair {, }]"
    remove_fillers
    global_route -start_incremental
    if {[worst_of -max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin {*}$eco_setup_options
    }
    if {[llength [lsearch -all -inline -not -exact [limit_violations] 0]]} {
        repair_design
    }
    if {[worst_of -min] < $hold_margin} {
        repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options
    }
    detailed_placement
    global_route -end_incremental
    detailed_route
    set router_violations [detailed_route_num_drvs]
    filler_placement $filler_cells
    check_placement
    global_connect
    signoff_parasitics round_$round
    note [scene_line "round $round"]
    note "round $round: cells [count_cells], router violations $router_violations"
    set to_repair [misses]
}

# setup that the repairs leave short: threshold swaps on the cells of the worst path, which
# change no wire, since the flavors share their layout, so the parasitics stay as extracted; a
# swap stays where setup gains and hold stays at its aim in every scene
# in release 1.6's eco the repair's setup move on the port path into the divider's phase
# register took that path's hold at FF under the aim, so each round undid it, and one swap
# closed the path
proc faster_flavor {cell} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $cell]} {
            return [string range $cell 0 end-[string length $from]]$to
        }
    }
    return ""
}

set setup_left [worst_of -max]
if {$setup_left < $setup_margin} {
    note [format "setup %.1f ps after the repairs: threshold swaps on the worst path" $setup_left]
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
    set hold_floor [expr {min($hold_margin, [worst_of -min])}]
    foreach cell $cells {
        set from [get_property [get_cells $cell] ref_name]
        set to [faster_flavor $from]
        if {$to eq "" || [llength [get_lib_cells -quiet */$to]] == 0} continue
        set before [worst_of -max]
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$to] 0]
        set setup [worst_of -max]
        set hold [worst_of -min]
        if {$setup > $before && $hold >= $hold_floor} {
            note [format "%s: %s to %s, setup %.1f to %.1f ps, hold %.1f ps" $cell $from $to $before $setup $hold]
        } else {
            replace_cell [get_cells $cell] [lindex [get_lib_cells */$from] 0]
        }
        if {[worst_of -max] >= $setup_margin} break
    }
}
set antenna_violations [check_antennas -report_file $reports/eco_antenna.txt]
check_supplies
check_macros

save_stage 6_final
write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/6_final.v

note [scene_line "after"]
lassign [limit_violations] slews capacitances fanouts
note "after: cells [count_cells] ([format %+d [expr {[count_cells] - $cells_before}]]),\
    slew $slews, capacitance $capacitances, fanout $fanouts violations"
note "router violations $router_violations, antenna violations $antenna_violations"
close $log
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} > $reports/setup_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} > $reports/hold_ff.txt
report_checks -path_delay min -scenes FF_shift -group_path_count 5 -fields {slew cap fanout} > $reports/hold_ff_shift.txt
report_checks -path_delay min -scenes FF_capture -group_path_count 5 -fields {slew cap fanout} > $reports/hold_ff_capture.txt
report_design_area > $reports/area.txt
