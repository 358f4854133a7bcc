# cell libraries of one corner in every threshold flavor, and the sram views
proc read_cell_libraries {corner} {
    set lib_dir $::platform_dir/lib/NLDM
    foreach vt $::threshold_flavors {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

# the srams have typical views only, which serve every corner
proc read_macro_libraries {} {
    foreach macro $::macro_masters {
        read_liberty $::platform_dir/lib/NLDM/$macro.lib
    }
}
