source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $threads

set corner [string toupper $::env(PATHS_CORNER)]
set report_file $::env(PATHS_REPORT)

# one corner a session, on the layout's extracted wires
read_cell_libraries $corner
read_macro_libraries
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
# the sign-off's parasitics where the layout has them (flow/parasitics.tcl), else the router's own
# extraction; setRC.tcl is not read before it, since it writes the cut resistances in kilohms
# where the database holds ohms
if {[info exists ::env(PATHS_SPEF)] && [file exists $::env(PATHS_SPEF)]} {
    read_spef $::env(PATHS_SPEF)
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $report_file].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
}
