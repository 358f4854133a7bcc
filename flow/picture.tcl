# a picture of a saved stage, for openroad with QT_QPA_PLATFORM=offscreen
source [file join [file dirname [info script]] read_def.tcl]
read_layout_def $::env(PICTURE_DEF)
# cells, macros, pins and signal wires: the supply straps would hide the rest
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9} {
    lappend hidden -display_option [list $control false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
save_image -resolution $resolution {*}$hidden $::env(PICTURE_PNG)
