# a saved stage's DEF with the kit's technology, cell and sram LEFs, for the scripts that openroad
# runs; the DEF is the argument
proc read_layout_def {def} {
    set ::platform_dir $::env(FLOW_HOME)/platforms/asap7
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram_256x64} {
        read_lef $::platform_dir/lef/$macro.lef
    }
    read_def $def
}
