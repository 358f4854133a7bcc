set flow_dir [file dirname [info script]]

# release 1.1's delivered database, in the functional, shift and capture modes
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $eco_setup_margin}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $eco_hold_margin}]
set log [open $reports/function_eco.txt w]

proc note {text} {
    puts "function eco: $text"
    puts $::log $text
    flush $::log
}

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

proc plain_name {name} {
    string map {\\ {}} $name
}

proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {master} {
    regexp {^(BUF|HB)} [$master getName]
}

# timing before, on extracted wires
set extract_rules [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extract_rules {*}$extract_options
note "input $::env(FLOW_DB)"
note "patch $::env(ECO_PATCH)"
note "aims: setup $setup_margin ps, hold $hold_margin ps in every mode at SS and FF"
scene_slacks before
set cells_before [count_cells]
lassign [limit_violations] slews capacitances fanouts
note "before: cells $cells_before, slew $slews, capacitance $capacitances, fanout $fanouts violations"
if {$slews || $capacitances || $fanouts} {
    error "function eco: the start layout breaks a slew, capacitance or fanout limit"
}

# the start: every cell with its master and place, and every net with its pins
remove_fillers
set start_cells {}
set by_name {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set by_name [plain_name [$inst getName]] $inst
}
set start_pins {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set start_pins [$net getName] [lsort $pins]
}

global_route -start_incremental

# the patch's procedures: new registers and cone cells take the synthesized names behind a
# prefix, and their nets are made on first use
set prefix feco_
set eco_nets {}
array set equal_nets {}
set new_cells {}
set new_registers {}
set disconnected {}

proc eco_net {name} {
    if {![dict exists $::eco_nets $name]} {
        set net [odb::dbNet_create $::block "$::prefix[layout_name $name]"]
        dict set ::eco_nets $name $net
    }
    dict get $::eco_nets $name
}

proc port_source {name} {
    set bterm [$::block findBTerm [layout_name $name]]
    if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm $name]
    }
    if {$bterm eq "NULL"} {
        error "function eco: no port $name"
    }
    set net [$bterm getNet]
    # past an input buffer, so that the port's load stays as it was
    set loads [load_iterms $net]
    if {[llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
    }
    return $net
}

proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        net {
            return [eco_net $name]
        }
        pin {
            if {![dict exists $::by_name $name]} {
                error "function eco: the layout has no cell $name"
            }
            set iterm [[dict get $::by_name $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "function eco: $name has no pin $pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "$::prefix[[$iterm getInst] getName]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            return [port_source $name]
        }
        existing {
            set nets {}
            foreach net_name $name {
                set net [$::block findNet [layout_name $net_name]]
                if {$net eq "NULL"} {
                    error "function eco: the layout has no net $net_name"
                }
                lappend nets $net
            }
            set ::equal_nets([lindex $nets 0]) $nets
            return [lindex $nets 0]
        }
        default {
            error "function eco: a cone reaches a $kind, which this patch cannot connect"
        }
    }
}

# a register becomes the scan flop of the same drive and flavor, as the flow's swap makes them
proc eco_add_register {name master clock_pins clock_nets} {
    if {![regexp $::scan_flop_pattern $master -> size flavor]} {
        error "function eco: register $name is a $master, which has no scan twin"
    }
    if {$clock_nets ne "clk"} {
        error "function eco: register $name is clocked from $clock_nets, not from the clk tree"
    }
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set inst [odb::dbInst_create $::block $scan_master [layout_name $name]]
    dict set ::by_name $name $inst
    lappend ::new_cells $inst
    lappend ::new_registers $inst
    note "register $name: [$scan_master getName]"
}

proc eco_add_cell {name master connections} {
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} {
        error "function eco: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell_master "$::prefix[layout_name $name]"]
    lappend ::new_cells $inst
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}

proc eco_connect {name pin reference} {
    set inst [dict get $::by_name $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::disconnected $old
    }
    $iterm connect [reference_net $reference]
    note "rewired $name/$pin"
}

source $::env(ECO_PATCH)
note "patch: [llength $new_cells] cells added, [llength $new_registers] of them registers"

# cells that drive nothing once the changed inputs left their old cones
set removed {}
set pending $disconnected
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [load_iterms $net]] || [llength [$net getBTerms]]} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    set outputs_loaded 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            if {[llength [load_iterms [$iterm getNet]]]} {
                set outputs_loaded 1
            }
        }
    }
    if {$outputs_loaded} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    lappend removed [$inst getName]
    note "swept [$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
        odb::dbNet_destroy $net
    }
}
note "swept [llength $removed] cells that drove nothing"

# first places: each new cell at the mean of the cells it connects, fixed ones as they stand
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

set core [$block getCoreArea]
set places {}
foreach inst $new_cells {
    dict set places $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [neighbours $inst] {
            if {[dict exists $places $other]} {
                lassign [dict get $places $other] x y
            } else {
                lassign [center $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set places $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $places $inst] x y
    $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - 300)}]
    $inst setPlacementStatus PLACED
}

# each input of a new cell from the nearest copy of its signal that buffers of the start give
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies] && $index < 2000} {incr index} {
        foreach iterm [load_iterms [lindex $copies $index]] {
            set inst [$iterm getInst]
            if {[is_buffer [$inst getMaster]] && [lsearch -exact $::new_cells $inst] < 0} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend copies $output
                }
            }
        }
    }
    return $copies
}

set moved_inputs 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set driver [driver_iterm $net]
        if {$driver eq "" || [lsearch -exact $new_cells [$driver getInst]] >= 0} continue
        set place [dict get $places $inst]
        set best $net
        set best_reach [distance $place [center [$driver getInst]]]
        set sources [list $net]
        if {[info exists ::equal_nets($net)]} {
            set sources $::equal_nets($net)
        }
        set copies {}
        foreach source $sources {
            lappend copies {*}[buffered_copies $source]
        }
        foreach copy $copies {
            set reach [distance $place [center [[driver_iterm $copy] getInst]]]
            if {$reach < $best_reach} {
                set best $copy
                set best_reach $reach
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr moved_inputs
            note "[$inst getName]/[[$iterm getMTerm] getName] from [$best getName] in place of [$net getName]"
        }
    }
}
note "inputs taken from a nearer buffered copy: $moved_inputs"

# the clock: the nearest leaf net of the clk tree, whose buffers lead back to the clk port alone
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set leaf_nets {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_registers $inst] >= 0 || ![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {[dict exists $leaf_nets $net]} continue
    dict set leaf_nets $net [clock_root $net]
}
foreach register $new_registers {
    set place [dict get $places $register]
    set best ""
    foreach net [dict keys $leaf_nets] {
        if {[dict get $leaf_nets $net] ne "clk"} continue
        set driver [driver_iterm $net]
        if {$driver eq ""} continue
        set reach [distance $place [center [$driver getInst]]]
        if {$best eq "" || $reach < $best_reach} {
            set best $net
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "function eco: no leaf net of the clk tree"
    }
    [$register findITerm CLK] connect $best
    note "clock of [$register getName]: leaf net [$best getName], driven by\
        [[[driver_iterm $best] getInst] getName] [format %.1f [expr {$best_reach / 1000.0}]] um away"
}

# scan: the enable of the nearest scan flop, and a place in the nearest of the shortest chains,
# so that the chains stay within one flop of each other
proc chain_members {k} {
    set members {}
    set net [port_net "scan_in\[$k\]"]
    set end_port "scan_out\[$k\]"
    for {set step 0} {$step < 100000} {incr step} {
        # each path from the net: the load that starts it, and the net that it has reached
        set frontier {}
        foreach iterm [load_iterms $net] {
            lappend frontier [list $iterm $iterm]
        }
        set found {}
        while {[llength $frontier]} {
            lassign [lindex $frontier 0] first iterm
            set frontier [lrange $frontier 1 end]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                lappend found [list $first $inst]
                continue
            }
            if {$pin ne "A" || ![regexp {^(BUF|HB|INV|CKINV|AND2)} $master]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            foreach bterm [$output getBTerms] {
                if {[$bterm getName] eq $end_port} {
                    lappend found [list $first ""]
                }
            }
            foreach load [load_iterms $output] {
                lappend frontier [list $first $load]
            }
        }
        if {[llength $found] != 1} {
            error "function eco: chain $k leads from net [$net getName] to [llength $found] scan inputs or ends"
        }
        lassign [lindex $found 0] first flop
        lappend members $first
        if {$flop eq ""} {
            return $members
        }
        set net [[$flop findITerm QN] getNet]
    }
    error "function eco: chain $k does not end"
}

set chains {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
    dict set chains $k [chain_members $k]
}
foreach register $new_registers {
    set place [dict get $places $register]
    set shortest [tcl::mathfunc::min {*}[lmap k [dict keys $chains] {expr {[llength [dict get $chains $k]] - 1}}]]
    set best ""
    foreach k [dict keys $chains] {
        set members [dict get $chains $k]
        if {[llength $members] - 1 != $shortest} continue
        foreach iterm $members {
            set reach [distance $place [center [$iterm getInst]]]
            if {$best eq "" || $reach < $best_reach} {
                set best $iterm
                set best_chain $k
                set best_reach $reach
            }
        }
    }
    set enable_net ""
    foreach flop [scan_flops] {
        if {$flop eq $register} continue
        set reach [distance $place [center $flop]]
        if {$enable_net eq "" || $reach < $enable_reach} {
            set enable_net [[$flop findITerm SE] getNet]
            set enable_reach $reach
        }
    }
    [$register findITerm SE] connect $enable_net
    set chain_net [$best getNet]
    $best disconnect
    lappend disconnected $chain_net
    [$register findITerm SI] connect $chain_net
    set output [[$register findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$register getName]_scan_q"]
        [$register findITerm QN] connect $output
    }
    $best connect $output
    set position [lsearch -exact [dict get $chains $best_chain] $best]
    dict set chains $best_chain [linsert [dict get $chains $best_chain] $position [$register findITerm SI]]
    note "scan: [$register getName] enters chain $best_chain ahead of [[$best getInst] getName]"
}
foreach k [dict keys $chains] {
    note "scan: chain $k has [expr {[llength [dict get $chains $k]] - 1}] flops"
}

# repair of the changed logic: the rest of the layout meets its limits and timing, and the
# repairs move no start cell
set repair_start [llength [$block getInsts]]
repair_design
set misses {}
foreach scene $scenes {
    if {[worst_slack -max -scene $scene] < $setup_margin} {
        lappend misses [format "%s setup %.1f" $scene [worst_slack -max -scene $scene]]
    }
}
if {[llength $misses]} {
    note "setup to repair: [join $misses {, }]"
    repair_timing -setup -setup_margin $setup_margin {*}$eco_setup_options
}
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$eco_hold_options

# only new cells are legalized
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
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added $name
        note [format "added %-50s %-24s at %.2f %.2f" $name [[$inst getMaster] getName] \
            {*}[lmap value [$inst getLocation] {expr {$value / 1000.0}}]]
        continue
    }
    lassign [dict get $start_cells $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
        note "resized $name: $master to [[$inst getMaster] getName]"
    }
    if {[list $x $y] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set gone [expr {[dict size $start_cells] - ([llength [$block getInsts]] - [llength $added])}]
note "changes: [llength $added] cells added, $gone removed, [llength $resized] resized, [llength $moved] moved"
if {[llength $moved] || $gone != [llength $removed]} {
    error "function eco: start cells moved or left beyond the sweep: [lrange $moved 0 9]"
}

# nets whose pins changed lose their wires, and only they are routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [lsort $pins]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
note "nets with changed pins, routed again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/function_eco_drc.rpt -verbose 1
set router_violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $reports/function_eco_antenna.txt]

filler_placement $filler_cells
check_placement
global_connect
check_supplies
check_macros

save_stage 8_final
write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/8_final.v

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
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} > $reports/setup_$scene.txt
}
report_checks -path_delay max -scenes SS -through [get_pins -of_objects [get_cells feco_*]] -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/setup_SS_changed.txt
report_design_area > $reports/area.txt
