source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_sources.tcl]
set_thread_count $threads

set step $::env(VIEWS_STEP)
set out $::env(FLOW_OUT)
file mkdir $out

# libraries of one corner
# a timing model written with several corners loaded takes the slow clock period and operating
# point into the fast view, so each corner has a session of its own
if {$step in {common shift capture}} {
    set corner $lib_corner
} elseif {[string toupper $step] in {SS FF}} {
    set corner [string toupper $step]
} else {
    error "views: VIEWS_STEP is $step, not ss, ff, common, shift or capture"
}
read_cell_libraries $corner
read_macro_libraries
read_db $::env(FLOW_DB)

# parasitics
# the sign-off's extraction of the final layout (flow/parasitics.tcl), which the kit's single set
# of rules gives alike to SS and FF; each view of a corner is written beside its copy, and the
# common, shift and capture steps read the slow corner's, so they run after that corner
set name sge_[string tolower $corner]
if {$step ni {common shift capture}} {
    file copy -force $::env(VIEWS_SPEF) $out/$name.spef
}
read_spef $out/$name.spef

# constraints
# the port budgets pick their reference register from the extracted clock tree, as at sign-off
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    # the timing models are written from constraints without port drivers, because a writer
    # may count the clock port's driving cell into every arc of the model
    if {$step ni {common shift capture}} {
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
# as at sign-off, the parasitics once more after the constraints, since a net's reduced model is
# kept from the first arrival that the port budgets asked for
read_spef $out/$name.spef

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
} elseif {$step in {shift capture}} {
    write_sdc $out/sge_$step.sdc
} else {
    write_timing_model -library_name $name $out/${name}_written.lib

    # clock tree paths
    # the writer counts the divider register among the sinks of clk, and the tree clocks it at the
    # root on purpose, on the port net at 0.5 ps. A constraint that takes it off clk also cuts the
    # source path of cfg_clk, so the insertion at the registers and sram clock pins is measured
    # here and written over the model's tables.
    set channel [open $out/${name}_written.lib]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)} $text -> template]} {
        error "views: $out/${name}_written.lib has no max_clock_tree_path table on clk"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
    if {![regexp $pattern $text -> index]} {
        error "views: $out/${name}_written.lib has no index of $template"
    }

    set dividers [clock_source_registers]
    if {![llength $dividers]} {
        error "views: no register found behind a generated clock, so the divider would stay a sink of clk"
    }

    # earliest and latest arrival of each clock edge at every sink, at each input slew of the
    # written table: first with the constraints' derates, at the registers and sram clock pins,
    # which the model's tables get, since the block's checks carry them; then without derates and
    # with and without the dividers, as the writer takes them, for the check of its tables
    proc tree_arrivals {sinks dividers index derated} {
        set figures {}
        set names [expr {$derated ? {derated} : {all balanced}}]
        foreach slew [split $index ,] {
            set_input_transition $slew [get_ports clk]
            set found {}
            foreach pin $sinks {
                set divider [expr {[get_full_name [get_property $pin instance]] in $dividers}]
                if {$derated} {
                    set groups [expr {$divider ? {} : {derated}}]
                } else {
                    set groups [expr {$divider ? {all} : {all balanced}}]
                }
                with_output_to_variable report {report_arrival -digits 5 $pin}
                foreach line [split $report \n] {
                    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
                        set edge rise
                        set time 0.0
                    } elseif {[regexp {^\((\S+) v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
                        set edge fall
                        set time [expr {[get_property [get_clocks $clock] period] / 2.0}]
                    } else {
                        continue
                    }
                    foreach group $groups {
                        dict lappend found "$group min $edge" [expr {$early - $time}]
                        dict lappend found "$group max $edge" [expr {$late - $time}]
                    }
                }
            }
            foreach group $names {
                foreach side {min max} {
                    foreach edge {rise fall} {
                        set key "$group $side $edge"
                        if {![dict exists $found $key]} {
                            error "views: no $edge arrival of a clock at the $group sinks"
                        }
                        dict lappend figures $key [format %.5f [tcl::mathfunc::$side {*}[dict get $found $key]]]
                    }
                }
            }
        }
        return $figures
    }
    set sinks [all_registers -clock_pins]
    set figures [tree_arrivals $sinks $dividers $index 1]
    unset_timing_derate
    set figures [dict merge $figures [tree_arrivals $sinks $dividers $index 0]]
    set channel [open $out/${name}_tree.txt w]
    puts $channel "index [split $index ,]"
    dict for {key values} $figures {
        puts $channel "$key $values"
    }
    close $channel
    puts [exec python3 [file join [file dirname [info script]] clock_tree_paths.py] \
        $out/${name}_written.lib $out/${name}_tree.txt $out/${name}_tree.lib]

    # derates on the clock-to-output arcs and the margins of flow/model_margins.py, so that a tile
    # uses the model with no derate of its own
    puts [exec python3 [file join [file dirname [info script]] model_margins.py] \
        $out/${name}_tree.lib [lindex $::env(FLOW_SDC) 0] $out/$name.lib]
}
