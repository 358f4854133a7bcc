set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

# clock wires on m5
set clock_layer M5
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

set counts [list placed [count_cells]]

# sram clock gates off the tree
# each macro is clocked through its own gate, which the tree builder would treat as a register
# and so balance the macro pin a gate delay late; the gate joins the tree after it is built
set clock_port_net [[$block findBTerm clk] getNet]
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [driver_of [[$inst findITerm clk] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName] is not clocked through a clock gate"
    }
    set pin [$gate findITerm CLK]
    if {[$pin getNet] ne $clock_port_net} {
        error "cts: [$gate getName] is not clocked from the clk port"
    }
    $pin disconnect
    lappend sram_gates [list $gate [$inst findITerm clk]]
}
puts "cts: [llength $sram_gates] sram clock gates taken off clk"

# divider chain in slvt
# the cfg_clk leaves sit behind the divider's clock-to-output, an inverter, the clock buffer and
# the test clock mux, so these cells are made fast enough for the cfg_clk tree to land among
# the clk leaves
set divider_register {u_clock_reset.u_divider.divider$_DFF_P_}
set divider_buffer u_clock_reset.u_divider.u_cfg_clk_buf
set test_clock_mux u_clock_reset.u_divider.u_test_clk_mux
set divider_inverter [driver_of [input_net [$block findInst $divider_buffer]]]
foreach {name cell} [list \
    $divider_register DFFHQNx2_ASAP7_75t_SL \
    [$divider_inverter getName] INVx2_ASAP7_75t_SL \
    $divider_buffer BUFx4f_ASAP7_75t_SL \
    $test_clock_mux AO22x2_ASAP7_75t_SL] {
    replace_cell [get_cells $name] $cell
}

# divider beside the clk pin
# the divider is clocked from the port net, ahead of the tree, so it stands at the pin: placed
# where the netlist pulls it, the port's wire ran 96 um to it and its clock pin missed the 60 ps
# slew limit at TT; the rest of the chain stays by the cfg_clk sinks, because with it at the pin
# the cfg_clk leaves came 34 ps after the clk leaves
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_y [[$block getCoreArea] yMin]
set divider [$block findInst $divider_register]
$divider setLocation $pin_x $core_y
$divider setPlacementStatus PLACED
detailed_placement
lassign [$divider getLocation] x y
puts [format "cts: divider placed %.1f um from the clk pin" \
    [expr {double(abs($x - $pin_x) + abs($y - $core_y)) / [$block getDbUnitsPerMicron]}]]

# tree
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -apply_ndr none {*}$clock_tree_options
report_cts -out_file $::env(FLOW_OUT)/cts.txt

# divider at the root
set pin [[$block findInst $divider_register] findITerm CLK]
if {[$pin getNet] ne $clock_port_net} {
    $pin disconnect
    $pin connect $clock_port_net
    puts "cts: divider moved onto the clk port net"
}

# sram gates on the register tree
# each gate is fed from the parent of the nearest ungated register leaf, so that it shares all
# but the last stage with its neighbours, and stands beside its macro's clock pin
# an sram clock pin loads 25 fF, as much as fifty flops, so the gate is a strong one
set sram_gate_cell ICGx5_ASAP7_75t_L

proc on_plain_tree {net root} {
    set inverted 0
    while {$net ne $root} {
        set inst [driver_of $net]
        if {$inst eq ""} {
            return 0
        }
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            return 0
        }
        set net [input_net $inst]
    }
    expr {!$inverted}
}

set register_leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net eq "" || $net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers && [on_plain_tree $net $clock_port_net]} {
        lappend register_leaves $inst
    }
}

set dbu [$block getDbUnitsPerMicron]
foreach pair $sram_gates {
    lassign $pair gate pin
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_distance inf
    foreach leaf $register_leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    [$gate findITerm CLK] connect [input_net $nearest]
    replace_cell [get_cells [$gate getName]] $sram_gate_cell
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    puts [format "cts: %s hung beside %s, %.1f um away" [$gate getName] [$nearest getName] \
        [expr {double($nearest_distance) / $dbu}]]
}
detailed_placement
foreach pair $sram_gates {
    lassign $pair gate pin
    lassign [$gate getLocation] x y
    set box [$pin getBBox]
    puts [format "cts: %s placed %.1f um from its macro's clock pin" [$gate getName] \
        [expr {double(abs($x - [$box xMin]) + abs($y - [$box yMin])) / $dbu}]]
}
lappend counts tree [count_cells]

# root nets at double width and spacing
# from the clk port and from the test clock mux, two levels down, while a net drives buffers alone
create_ndr -name clock_root -width *2 -spacing *2
set root_nets [list $clock_port_net [output_net [$block findInst $test_clock_mux]]]
set level $root_nets
for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set child [output_net $inst]
            set buffers_only 1
            foreach load [$child getITerms] {
                if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
                    set buffers_only 0
                }
            }
            if {$buffers_only} {
                lappend next $child
            }
        }
    }
    set root_nets [concat $root_nets $next]
    set level $next
}
foreach net $root_nets {
    assign_ndr -ndr clock_root -net [$net getName]
}
puts "cts: [llength $root_nets] root nets at double width and spacing"

# constraints again, now with the tree
# the rc script that comes with them sets the platform's clock wires, so m5 is set again
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
add_shift_mode
if {[info exists ::env(FLOW_CAPTURE_SDC)]} {
    add_capture_mode
}
estimate_parasitics -placement

# setup at ss, hold at both corners and in every mode
repair_timing -setup
lappend counts setup [count_cells]
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
lappend counts hold [count_cells]
detailed_placement
check_placement
global_connect
check_supplies
check_macros

save_stage 4_cts

# reports
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
estimate_parasitics -placement
set summary [open $reports/summary.txt w]
foreach scene $flow_scenes {
    puts $summary [format "%s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
set previous ""
foreach {step count} $counts {
    puts $summary [format "cells after %-6s %6d%s" $step $count \
        [expr {$previous eq "" ? "" : [format " (%+d)" [expr {$count - $previous}]]}]]
    set previous $count
}
close $summary
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} > $reports/setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} > $reports/hold_ff.txt
report_checks -path_delay min -scenes SS -group_path_count 5 -fields {slew cap fanout} > $reports/hold_ss.txt
report_design_area > $reports/area.txt
