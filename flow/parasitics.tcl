# parasitics of a routed layout as the sign-off extracts them, for openroad
# the sign-off reads the layout from its DEF and extracts it with the kit's rules and the kit's
# cut resistances; the router's own extraction read hold at the fast corner up to 4.1 ps better
# on release 1.6's delivered layout, so every stage that judges routed timing reads these
source [file join [file dirname [info script]] read_def.tcl]
read_layout_def $::env(PARASITICS_DEF)

# cut resistances: the technology LEF has none, so they come from the kit's setRC.tcl, in
# kilohms there and in ohms here, as the router's own databases hold them
set tech [ord::get_db_tech]
set channel [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts != 8} {
    error "parasitics: $platform_dir/setRC.tcl gives $cuts cut resistances, not those of V1 to V8"
}

# one model: the kit's rules have a single corner, which serves SS, TT and FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PARASITICS_SPEF)
