# laypnr's own options for the eco stage, which repairs on the sign-off's parasitics and routes
# its changes itself

# hold repair pads only the ends that miss the aim, as at the earlier stages
set ::hold_repair_options {-hold_missed_only}

# setup repair on the routed database changes only the cells of failing paths, because by
# default it resizes the whole design
set ::eco_setup_options {-few_cells}

# a class of nets keeps to a range of layers, in global routing and in the repairs that reroute
proc ::keep_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
