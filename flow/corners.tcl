# fast corner beside the slow one
# the sram views are typical only, so both scenes share them
set slow_libraries [lmap library [get_libs *] {get_name $library}]
read_cell_libraries FF
set fast_libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    if {$name ni $slow_libraries} {
        lappend fast_libraries $name
    }
}
define_scene SS -mode func -liberty $slow_libraries
define_scene FF -mode func -liberty [concat $fast_libraries $macro_masters]
set flow_scenes {SS FF}

# shift mode beside the functional one, for the repairs once the tree is built
# the scan inputs are timed only while shifting, where test_mode puts every register on clk
# through the test clock mux, so their hold is repaired with both modes in view
proc add_shift_mode {} {
    foreach sdc $::env(FLOW_SHIFT_SDC) {
        read_sdc -mode shift $sdc
    }
    define_scene SS_shift -mode shift -liberty $::slow_libraries
    define_scene FF_shift -mode shift -liberty [concat $::fast_libraries $::macro_masters]
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
    lappend ::flow_scenes SS_shift FF_shift
}

# capture mode, so that the repairs see the reset ports timed as data through the
# synchronizer bypass, where they meet the first registers' removal check
proc add_capture_mode {} {
    foreach sdc $::env(FLOW_CAPTURE_SDC) {
        read_sdc -mode capture $sdc
    }
    define_scene SS_capture -mode capture -liberty $::slow_libraries
    define_scene FF_capture -mode capture -liberty [concat $::fast_libraries $::macro_masters]
    set_mode capture
    set_propagated_clock [all_clocks]
    set_mode func
    lappend ::flow_scenes SS_capture FF_capture
}
