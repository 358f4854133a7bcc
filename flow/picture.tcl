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
# cells, macros and pins only: the supply straps would hide the placement
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution 0.2 {*}$hidden $::env(PICTURE_PNG)
