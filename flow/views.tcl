source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $threads

set step $::env(VIEWS_STEP)
set out $::env(FLOW_OUT)
file mkdir $out

# libraries of one corner
# a timing model written with several corners loaded takes the slow clock period and operating
# point into the fast view, so each corner has a session of its own
if {$step in {common shift}} {
    set corner $lib_corner
} elseif {[string toupper $step] in {SS FF}} {
    set corner [string toupper $step]
} else {
    error "views: VIEWS_STEP is $step, not ss, ff, common or shift"
}
read_cell_libraries $corner
read_macro_libraries
read_db $::env(FLOW_DB)

# parasitics
# the model is timed on the spef as written, so that the two views of a corner agree, and the
# common and shift steps read the slow corner's, so they run after that corner
set name sge_[string tolower $corner]
if {$step ni {common shift}} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$name.spef
}
read_spef $out/$name.spef

# constraints
# the port budgets pick their reference register from the extracted clock tree, as at sign-off
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    # the timing models are written from constraints without port drivers, because a writer
    # may count the clock port's driving cell into every arc of the model
    if {$step ni {common shift}} {
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        if {[regexp -line {^\s*set_driving_cell} $text]} {
            error "views: $sdc sets a driving cell, which the timing model would count into every arc"
        }
    }
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

if {$step eq "common"} {
    # abstract
    write_abstract_lef -bloat_occupied_layers $out/sge.lef

    # netlist without taps, fillers and decaps
    set physical_cells {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {!$signal_pins} {
                lappend physical_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_cells $out/sge.v

    # constraints as read, with the budgets' reference register resolved
    write_sdc $out/sge_func.sdc
} elseif {$step eq "shift"} {
    write_sdc $out/sge_shift.sdc
} else {
    write_timing_model -library_name $name $out/$name.lib
}
