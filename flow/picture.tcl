# a picture of a saved stage, for openroad with QT_QPA_PLATFORM=offscreen
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
# cells, macros, pins and signal wires: the supply straps would hide the rest
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9} {
    lappend hidden -display_option [list $control false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
save_image -resolution $resolution {*}$hidden $::env(PICTURE_PNG)
