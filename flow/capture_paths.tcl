source [file join [file dirname [info script]] extracted.tcl]

# configuration domain: the sinks of the tree behind the test clock mux, through its
# buffers, inverters and clock gates
set mux_output [[[ord::get_db_block] findInst u_clock_reset.u_divider.u_test_clk_mux] findITerm Y]
set queue [list [$mux_output getNet]]
set cfg_registers {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master]} {
            lappend queue [[$inst findITerm GCLK] getNet]
        } else {
            lappend cfg_registers [string map {\\ {}} [$inst getName]]
        }
    }
}
if {![llength $cfg_registers]} {
    error "capture_paths: no register found behind the test clock mux"
}

set core_registers {}
foreach register [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $register]]
    if {$name ni $cfg_registers} {
        lappend core_registers $name
    }
}
set resets [get_ports {rst_n cfg_rst_n}]
set other_inputs [get_ports [lsearch -all -inline -not -regexp \
    [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^(rst_n|cfg_rst_n)$}]]
set groups [list \
    "core to core" [get_cells $core_registers] [get_cells $core_registers] \
    "cfg to core" [get_cells $cfg_registers] [get_cells $core_registers] \
    "core to cfg" [get_cells $core_registers] [get_cells $cfg_registers] \
    "cfg to cfg" [get_cells $cfg_registers] [get_cells $cfg_registers] \
    "reset ports" $resets [all_registers] \
    "other ports" $other_inputs [all_registers] \
    "to ports" [all_registers] [all_outputs]]

# worst setup and hold of each group
set lines [list "capture mode at $corner, from $::env(FLOW_DB)" \
    "[llength $cfg_registers] sinks behind the test clock mux, [llength $core_registers] other sinks" "" \
    [format "%-12s %5s %9s  %-45s %s" group check "slack ps" startpoint endpoint]]
foreach {group from to} $groups {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -from $from -to $to -path_delay $delay] 0]
        if {$path eq ""} {
            lappend lines [format "%-12s %5s %9s" $group $check "no path"]
            continue
        }
        lappend lines [format "%-12s %5s %9.1f  %-45s %s" $group $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
report_checks -path_delay min -group_path_count 10 -format end > [file rootname $report_file]_hold.rpt
report_checks -path_delay max -group_path_count 10 -format end > [file rootname $report_file]_setup.rpt
