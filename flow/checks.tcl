proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults {}
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name has orientation [$inst getOrient], which moves its pins off the m4 tracks"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "macros: [llength $placed] placed inside the core"
}

proc check_supplies {args} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on a supply net"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
    puts "supplies: every supply pin is connected"
}

proc check_timing_setup {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    }
    puts $report
    set count 0
    foreach line [split $report \n] {
        if {[regexp {^Warning: There (?:is|are) (\d+)} $line -> number]} {
            incr count $number
        }
    }
    if {$count} {
        error "constraints leave $count endpoints, pins or clocks unchecked"
    }
    puts "constraints: every endpoint is timed"
}
