# layers of two classes of signal nets, for global routing and every repair that reroutes
#
# release 1.3's route stage left 27 gcell edges over the adjusted capacity, all on m6 and each
# by one track (runs/13_global_route_edges.rst)
# - 21 lay over banks 5 and 6, where m6 is the only layer across the pin edges and the sram
#   grid's stacks and the reserve leave it three tracks a gcell; 51 of their 85 m6 wires
#   were write data nets that join the pins of banks on both sides of the bank crossed
# - 6 lay in the logic (x 152 to 169 um, y 74 to 77 um), in m9 strap columns whose stacks
#   leave m6 as narrow, where the multiplicand lines of yz_apply's booth multipliers, each with
#   23 to 29 sinks, ran side by side on m6 from their drivers beside x_reduce's registers to
#   the partial products; every m6 wire across those edges had 20 sinks or more
# both classes keep to m2 to m5: a net that joins two srams then goes round a macro on m4,
# and a wide net's tree is many short branches, which gain little from m6 and m7

# nets that join the signal pins of two or more srams
set shared_net_layers M2-M5
# nets of this many sinks or more
set wide_net_sinks 20
set wide_net_layers M2-M5

# layer ranges can be set aside, so that a run shows the route stage's stop on overflow
if {[info exists ::env(ROUTE_NET_LAYERS)] && $::env(ROUTE_NET_LAYERS) eq "none"} {
    set shared_net_layers {}
    set wide_net_layers {}
}

proc net_layer_classes {} {
    set shared {}
    set wide {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set macros 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                incr macros
            }
            if {[$iterm isInputSignal]} {
                incr sinks
            }
        }
        if {$macros > 1} {
            lappend shared [$net getName]
        } elseif {$sinks >= $::wide_net_sinks} {
            lappend wide [$net getName]
        }
    }
    list $shared $wide
}

proc set_net_layers {} {
    lassign [net_layer_classes] shared wide
    if {![llength $shared] || ![llength $wide]} {
        error "net layers: [llength $shared] nets join two srams and [llength $wide] have $::wide_net_sinks sinks or more"
    }
    if {![llength $::shared_net_layers]} {
        puts "net layers: set aside"
        return
    }
    keep_net_layers $shared $::shared_net_layers
    keep_net_layers $wide $::wide_net_layers
    puts "net layers: [llength $shared] nets that join two or more srams on $::shared_net_layers,\
        [llength $wide] nets of $::wide_net_sinks sinks or more on $::wide_net_layers"
}
