# laypnr's own repair on extracted wires, for the eco stage
# each round is routed and extracted again, and a round that leaves timing worse is undone
# -all_gains keeps rounds going on a miss of a few ps, which the default ends after the first
# hold repair pads only the ends that miss, as at the earlier stages
set ::routed_repair [list repair_routed_timing -rounds 3 -all_gains \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -hold_args {-hold_missed_only}]

# the final extraction keeps only what timing reads
set ::extract_options {-for_timing}

# a class of nets keeps to a range of layers, in global routing and in the repairs that reroute
proc ::keep_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
