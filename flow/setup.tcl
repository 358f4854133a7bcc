source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

proc read_libraries {} {
    global platform_dir lib_corner threshold_flavors macro_masters
    set lib_dir $platform_dir/lib/NLDM
    foreach vt $threshold_flavors {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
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

proc save_stage {name} {
    set out $::env(FLOW_OUT)
    write_db $out/$name.odb
    write_def $out/$name.def
}
