# registers that feed a generated clock, through up to four buffers and inverters
proc clock_source_registers {} {
    set register_names [lmap register [all_registers -cells] {get_full_name $register}]
    set found {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} continue
        foreach source [get_property $clock sources] {
            set inst [get_property $source instance]
            for {set depth 0} {$depth < 4 && $inst ne ""} {incr depth} {
                if {[get_full_name $inst] in $register_names} {
                    lappend found [get_full_name $inst]
                    break
                }
                set inputs [get_pins -of_objects $inst -filter "direction == input"]
                if {[llength $inputs] != 1} break
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
                set inst [expr {[llength $driver] == 1 ? [get_property $driver instance] : ""}]
            }
        }
    }
    return $found
}
