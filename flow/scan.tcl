proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return [$bterm getNet]
}

# each plain rising-edge flop becomes the scan flop of the same drive and threshold flavor
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net scan_en]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp $::scan_flop_pattern $master_name -> size flavor]} continue
        set name [$inst getName]
        set hierarchy_name [string map {\\ {}} $name]
        set excluded 0
        foreach pattern $::scan_excluded {
            if {[string match $pattern $hierarchy_name]} {
                set excluded 1
            }
        }
        if {$excluded} {
            incr kept
            continue
        }
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped, $kept kept off the chains"
}

# removes a cell and then each driver before it that is left with no load
proc remove_driver_cone {inst} {
    while {$inst ne ""} {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst ""
        foreach net $inputs {
            if {[llength [$net getBTerms]]} continue
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbNet_destroy $net
                set inst $driver
            }
        }
    }
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains by location: one column of the core each, up its left half and down its right half,
# so that each ends near the south edge where its scan_out pin is
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set chain_count $::scan_chain_count
    set flops {}
    foreach inst [scan_flops] {
        lappend flops [list {*}[inst_center $inst] $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    if {$total < $chain_count} {
        error "scan: only $total scan flops"
    }

    # chains take the scan_out pins from west to east
    set outputs {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set bterm [$block findBTerm "scan_out\[$k\]"]
        set pins [$bterm getBPins]
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        lappend outputs [list [$box xMin] $k [$box yMin]]
    }
    set outputs [lsort -integer -index 0 $outputs]

    set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    for {set column 0} {$column < $chain_count} {incr column} {
        lassign [lindex $outputs $column] pin_x k pin_y
        set first [expr {$column * $total / $chain_count}]
        set last [expr {($column + 1) * $total / $chain_count - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set order [concat \
            [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $members $half end]]]

        set previous [port_net "scan_in\[$k\]"]
        foreach entry $order {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $previous
            }
        }

        # scan_out is the last flop gated by scan_en, so that the port is low in functional mode,
        # where the chains end on datapath flops that reset leaves unknown
        set out_net [port_net "scan_out\[$k\]"]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_driver_cone [$iterm getInst]
            }
        }
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect [port_net scan_en]
        [$gate findITerm Y] connect $out_net
        set core [$block getCoreArea]
        $gate setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax])}] \
            [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
        $gate setPlacementStatus PLACED
        puts "scan: chain $k has [llength $order] flops"
    }
}
