source [file join [file dirname [info script]] extracted.tcl]

proc slack_of {paths} {
    if {![llength $paths]} {
        return "-"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

proc path_line {label paths} {
    if {![llength $paths]} {
        return [format "%-44s %s" $label "no path"]
    }
    set path [lindex $paths 0]
    format "%-44s %8.1f  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set lines [list "macro paths of sge at $corner, from $::env(FLOW_DB), slack in ps on extracted wires" ""]
lappend lines [format "%-44s %8s %8s %8s %8s %8s" macro "ce setup" "ce hold" "read" "enable" "en hold"]

# each macro: setup and hold of ce_in, its read data out, and the enable of its clock gate
set worst_read {}
foreach macro [lsort [lmap cell [get_cells -filter "ref_name =~ fakeram_*" *] {get_full_name $cell}]] {
    set ce [get_pins $macro/ce_in]
    set setup [find_timing_paths -to $ce -path_delay max]
    set hold [find_timing_paths -to $ce -path_delay min]
    set read [find_timing_paths -from [get_pins $macro/clk] -path_delay max]
    set gate_pins [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $macro/clk]] -filter "direction == output"]
    set enable "-"
    set enable_hold "-"
    set enable_paths {}
    if {[llength $gate_pins] == 1} {
        set gate [get_property $gate_pins instance]
        if {[string match ICG* [get_property $gate ref_name]]} {
            set enable_paths [find_timing_paths -to [get_pins [get_full_name $gate]/ENA] -path_delay max]
            set enable [slack_of $enable_paths]
            set enable_hold [slack_of [find_timing_paths -to [get_pins [get_full_name $gate]/ENA] -path_delay min]]
        }
    }
    lappend lines [format "%-44s %8s %8s %8s %8s %8s" $macro [slack_of $setup] [slack_of $hold] [slack_of $read] \
        $enable $enable_hold]
    lappend worst_read [list [slack_of $read] $macro $read $enable_paths]
}

# the worst paths behind the table, and the port path of cfg_phase
lappend lines ""
set worst_read [lsort -real -index 0 $worst_read]
lappend lines [path_line "worst read data path" [lindex $worst_read 0 2]]
set enables [lsort -real -index 0 [lmap entry $worst_read {
    if {![llength [lindex $entry 3]]} continue
    list [get_property [lindex [lindex $entry 3] 0] slack] [lindex $entry 3]
}]]
if {[llength $enables]} {
    lappend lines [path_line "worst clock gate enable" [lindex $enables 0 1]]
}
lappend lines [path_line "cfg_phase" [find_timing_paths -from [get_ports cfg_phase] -path_delay max]]

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
