# laypnr's own options for the capture eco on the released layout

# the final extraction keeps only what timing reads
set ::extract_options {-for_timing}

# repairs move no cell, and resize one only within its footprint, so that every cell of the
# start keeps its place; hold repair pads only the ends that miss
set ::eco_setup_options {-few_cells -skip_cell_moves -match_cell_footprint}
set ::eco_hold_options {-hold_missed_only -skip_cell_moves -match_cell_footprint}
