source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_sources.tcl]
set_thread_count $threads

set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]

# insertion limits by clock, which hold at every sink of the clock's tree, and the skew limit, in ps
set limits [dict create clk 350.0 cfg_clk 420.0 skew 80.0]
foreach {name variable} {clk CLOCK_LIMIT_CLK cfg_clk CLOCK_LIMIT_CFG_CLK skew CLOCK_LIMIT_SKEW} {
    if {[info exists ::env($variable)]} {
        dict set limits $name $::env($variable)
    }
}

# one corner a session, because a divided clock mixes the latencies of several
read_cell_libraries $corner
read_macro_libraries
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$parasitics eq "signoff"} {
    # the sign-off's extraction of a final layout (flow/parasitics.tcl); the router's own extraction
    # runs after setRC.tcl, which writes the cut resistances in kilohms where ohms are meant
    read_spef $::env(CLOCK_SPEF)
} elseif {$parasitics eq "extracted"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $report_file].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -$parasitics
}

# arrival of the rising edge at each clock pin, midway between early and late
proc rising_arrivals {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            dict set found $clock [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

set clock_sources [clock_source_registers]

# sinks by group: registers by clock, srams, and the registers that drive a clock
# the divider register is clocked at the root on purpose, ahead of the cfg_clk tree that it
# drives, so it stays out of the skew
set groups [dict create clk {} cfg_clk {} sram {} divider {}]
set clock_times [dict create]
set unread {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [get_property $pin instance]
    set arrivals [rising_arrivals $pin]
    if {![dict size $arrivals]} {
        lappend unread [get_full_name $pin]
        continue
    }
    set drives_clock [expr {[get_full_name $inst] in $clock_sources}]
    dict for {clock time} $arrivals {
        if {[get_property $inst ref_name] in $macro_masters} {
            set group sram
        } elseif {$drives_clock} {
            set group divider
        } elseif {[dict exists $groups $clock]} {
            set group $clock
        } else {
            lappend unread [get_full_name $pin]
            continue
        }
        dict lappend groups $group $time
        dict lappend clock_times [list $group $clock] $time
    }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set faults {}
foreach group {clk cfg_clk sram divider} {
    if {[llength [dict get $groups $group]] == 0} {
        lappend faults "no clock pin reached in group $group"
    }
}
if {[llength $unread]} {
    lappend faults "[llength $unread] clock pins have no rising arrival of clk or cfg_clk, first [lindex $unread 0]"
}

set lines {}
lappend lines "clock tree of sge at $corner, from $::env(CLOCK_DB)"
set source "$parasitics estimates"
if {$parasitics eq "extracted"} {
    set source "extracted parasitics"
} elseif {$parasitics eq "signoff"} {
    set source "the sign-off's parasitics (flow/parasitics.tcl)"
}
lappend lines "rising-edge arrivals in ps, midway between early and late, on $source"
lappend lines ""
lappend lines [format "%-10s %-8s %6s %8s %8s %8s %8s" group clock pins mean min max limit]
foreach group {clk cfg_clk sram divider} {
    # each group is judged against the limit of every clock that reaches it
    dict for {key times} $clock_times {
        lassign $key pin_group clock
        if {$pin_group ne $group} continue
        set largest [tcl::mathfunc::max {*}$times]
        set limit -
        if {[dict exists $limits $clock]} {
            set limit [format %.1f [dict get $limits $clock]]
            if {$largest > [dict get $limits $clock]} {
                lappend faults [format "%s insertion %.1f ps over the %s limit of %.1f ps" $group \
                    $largest $clock [dict get $limits $clock]]
            }
        } else {
            lappend faults "$group is clocked by $clock, which has no insertion limit"
        }
        lappend lines [format "%-10s %-8s %6d %8.1f %8.1f %8.1f %8s" $group $clock [llength $times] \
            [mean $times] [tcl::mathfunc::min {*}$times] $largest $limit]
    }
}

set registers [concat [dict get $groups clk] [dict get $groups cfg_clk]]
if {[llength [dict get $groups clk]] && [llength [dict get $groups cfg_clk]]} {
    set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
    set offset [expr {[mean [dict get $groups cfg_clk]] - [mean [dict get $groups clk]]}]
    set with_srams [concat $registers [dict get $groups sram]]
    set sram_skew [expr {[tcl::mathfunc::max {*}$with_srams] - [tcl::mathfunc::min {*}$with_srams]}]
    lappend lines ""
    lappend lines [format "skew over the registers of both clocks    %8.1f" $skew]
    lappend lines [format "skew with the sram clock pins             %8.1f (limit %.1f)" $sram_skew [dict get $limits skew]]
    lappend lines [format "offset of the means, cfg_clk less clk     %8.1f" $offset]
    if {$sram_skew > [dict get $limits skew]} {
        lappend faults [format "skew %.1f ps over %.1f ps" $sram_skew [dict get $limits skew]]
    }
}

lappend lines ""
if {[llength $faults]} {
    foreach fault $faults {
        lappend lines "fault: $fault"
    }
    lappend lines "FAIL: clock tree at $corner"
} else {
    lappend lines "PASS: clock tree at $corner"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $faults]} {
    exit 1
}
