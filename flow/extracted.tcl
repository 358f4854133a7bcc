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
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $report_file].spef
write_spef $spef
read_spef $spef
file delete $spef
