# laypnr's own options for the stages after placement

# the tree builder spends skew on setup unless a limit bounds it
if {[info exists ::clock_max_skew]} {
    set ::clock_tree_options [list -max_skew $::clock_max_skew]
}

# hold repair pads only the ends that miss the margin
set ::hold_repair_options {-hold_missed_only}

# setup repair on global routes changes only the cells of failing paths, because by default it
# resizes the whole design before detailed routing
set ::route_setup_options {-few_cells}

# a class of nets keeps to a range of layers, in global routing and in the repairs that reroute
proc ::keep_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
