# timing of one mode at one corner, set up as the sign-off sets it up: the libraries of that
# corner, the parasitics of flow/parasitics.tcl read before and again after the constraints, the
# mode's constraints from the root, and every clock propagated
# the port budgets' reference register is chosen at this corner alone; with both corners in one
# session it is chosen for the two together, and setup at SS read 1.8 ps better than sign-off on
# release 1.6's delivered layout
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $threads

set corner [string toupper $::env(SCENE_CORNER)]
set mode $::env(SCENE_MODE)
set out $::env(SCENE_OUT)
if {$corner ni {SS TT FF} || $mode ni {func shift capture}} {
    error "scene_timing: SCENE_CORNER is $corner and SCENE_MODE is $mode, not ss, tt or ff and func, shift or capture"
}
set hold_aim [expr {[info exists ::env(SCENE_HOLD_AIM)] ? $::env(SCENE_HOLD_AIM) : 0}]
set setup_aim [expr {[info exists ::env(SCENE_SETUP_AIM)] ? $::env(SCENE_SETUP_AIM) : 0}]

read_cell_libraries $corner
read_macro_libraries
read_db $::env(FLOW_DB)
read_spef $::env(SCENE_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
# a net's reduced model is kept from the first arrival that the constraints asked for
read_spef $::env(SCENE_SPEF)

# the constraints as read, with the reference registers of the port budgets resolved
write_sdc $out/${mode}_$corner.sdc

# worst slack of each side, and the ends under the aims
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_ends [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$setup_aim - 1e-6}]]]
set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_aim - 1e-6}]]]
set channel [open $out/${mode}_$corner.txt w]
puts $channel [format "%s %s setup %.2f hold %.2f ends_under_setup_aim %d ends_under_hold_aim %d" \
    $mode $corner $setup $hold $setup_ends $hold_ends]
close $channel
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2 > $out/${mode}_${corner}_hold.rpt
