source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

source [file join [file dirname [info script]] libraries.tcl]

proc read_libraries {} {
    read_cell_libraries $::lib_corner
    read_macro_libraries
}

proc read_constraints {} {
    foreach sdc $::env(FLOW_SDC) {
        read_sdc -mode func $sdc
    }
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# design from a netlist, or from the database of an earlier stage
if {[info exists ::env(FLOW_DB)]} {
    read_libraries
    read_db $::env(FLOW_DB)
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_libraries
    read_verilog $::env(FLOW_NETLIST)
    link_design sge
}
read_constraints
if {[info exists ::env(FLOW_DB)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}

# the router's own options for the tree and the repairs, from the stage's hook
set clock_tree_options {}
set hold_repair_options {}
set route_setup_options {}
set routed_repair {}
set extract_options {}
if {[info exists ::env(FLOW_STAGE_HOOK)]} {
    source $::env(FLOW_STAGE_HOOK)
}

# fast corner and shift mode for the stages from the tree on
if {[info exists ::env(FLOW_SHIFT_SDC)]} {
    source [file join [file dirname [info script]] corners.tcl]
    if {[info exists ::clock_tree_built]} {
        add_shift_mode
        if {[info exists ::env(FLOW_CAPTURE_SDC)]} {
            add_capture_mode
        }
        set_propagated_clock [all_clocks]
    }
}
set block [ord::get_db_block]

proc count_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getName] ne $::tap_cell &&
            [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            incr count
        }
    }
    return $count
}

proc slack_line {label} {
    set line $label
    foreach scene {SS FF} {
        append line [format " | %s setup %.1f (%.1f) hold %.1f (%.1f)" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    foreach scene {FF_shift SS_capture FF_capture} {
        if {![info exists ::flow_scenes] || $scene ni $::flow_scenes} continue
        append line [format " | %s hold %.1f (%.1f)" $scene \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    return $line
}

proc save_stage {name} {
    set out $::env(FLOW_OUT)
    write_db $out/$name.odb
    write_def $out/$name.def
}
