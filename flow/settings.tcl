set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# kit
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set lib_corner SS
set threshold_flavors {RVT LVT SLVT}
set macro_masters {fakeram_256x128 fakeram_256x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# floorplan
# the outline was frozen with the rtl: the first placed netlist's cells and the macros at 46%
# in a 4:3 core, which is the area the tile reserves for the block
set core_width 216.054
set core_height 162.000
set core_margin 2.16
set macro_grid 2.16
set site_grid 0.432
set macro_halo 1.62
set edge_channel 16.2
set bank_channel 17.388
set min_row_width 14.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
# the signal pins of release 1.2, kept by every later layout
set frozen_pins release_1.2_pins.def

# power grid
# the m8 straps fill the gaps between the rails, and m9 keeps the straps where the tile's bumps land
set rail_width 0.018
# the m9 straps stand 5.4 um apart on each net, because at 10.8 um a rail that ended beside a
# macro was fed from one side over up to 10 um, and a clock buffer there dropped 3.3% on vss
set vertical_strap_width 0.6
set vertical_strap_pitch 5.4
set vertical_strap_spacing 2.1
set vertical_strap_offset 2.0
set horizontal_strap_width 0.14
set upper_spacing 0.04
# cut pitches that keep v6 cuts 45 nm and v8 cuts 57 nm apart
set stack_cut_pitch 0.08
set upper_cut_pitch 0.114
# only the strap columns within 5.4 um of a macro's pin edge lose stacks, one in
# four kept there, because those stacks left the m6 tracks to the pins short at global route
# and thinning every column over the macros raised their static drop
set sram_stack_step 4
set sram_pin_reach 5.4

# clock tree
# skew bound of the tree, in ps
set clock_max_skew 40

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# fillers
# the decaps draw metal only on m1 inside their own outline, and no signal wire runs below m2,
# so they can follow the route and take most gaps in few instances
# each threshold flavor has its own, because a filler must match the implant of its neighbours
set filler_cells {}
foreach flavor {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${size}_ASAP7_75t_$flavor
    }
}

# eco
# setup and hold slack that the repair aims for in every mode at SS and FF, in ps, on the sign-off's
# parasitics and with each corner's constraints as the sign-off resolves them
# the hold aim was set to 7 ps when the repair timed the router's own extraction, which read hold
# up to 4.4 ps above the sign-off; the stage now reads what the sign-off reads, and the aim stays
set eco_setup_margin 2
set eco_hold_margin 7

# scan
set scan_chain_count 8
set scan_excluded {u_clock_reset.*}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}

# placement
set place_density 0.60
