source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set corner [string toupper $::env(ARCS_CORNER)]
set view $::env(ARCS_VIEW)
if {$corner ni {SS FF} || $view ni {block model}} {
    error "port_arcs: ARCS_CORNER is $::env(ARCS_CORNER) and ARCS_VIEW is $view, not ss or ff and block or model"
}
set out $::env(FLOW_OUT)
set name sge_[string tolower $corner]
set prefix $out/arcs_[string tolower $corner]
set root [file dirname [file dirname [file normalize [info script]]]]

# libraries of one corner
read_cell_libraries $corner

# routed block on the corner's spef
if {$view eq "block"} {
    set_thread_count $threads
    read_macro_libraries
    read_db $::env(FLOW_DB)
    read_spef $out/$name.spef
}

# timing model in a wrapper with the ports of the rtl
if {$view eq "model"} {
    read_liberty $out/$name.lib
    set channel [open $root/rtl/sge.sv]
    set text [read $channel]
    close $channel
    set ports {}
    set declarations {}
    set connections {}
    set pattern {^\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)}
    foreach {match direction range port} [regexp -all -inline -line $pattern $text] {
        lappend ports $port
        lappend declarations "  $direction $range $port;"
        lappend connections ".$port\($port\)"
    }
    set channel [open $out/sge_arcs.v w]
    puts $channel "module sge_arcs ([join $ports {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  sge u_sge ([join $connections {, }]);"
    puts $channel endmodule
    close $channel
    read_verilog $out/sge_arcs.v
    link_design sge_arcs
}

# constraints
read_sdc $root/constraints/arcs.sdc
set_propagated_clock [all_clocks]
set srams {}
if {$view eq "block"} {
    set srams [get_cells -filter "ref_name =~ fakeram_*" *]
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
}

# port paths
# a valid, a ready and the lowest and highest data bit that the block uses, of every interface
# in each direction
set interfaces {
    particle {part_in_valid part_in_data[0] part_in_data[113]} {part_in_ready}
    grid {grid_in_valid grid_in_data[0] grid_in_data[127]} {grid_in_ready}
    force {force_out_ready} {force_out_valid force_out_data[0] force_out_data[127]}
    phase {cfg_phase} {}
    axil {s_axil_awvalid s_axil_arvalid s_axil_bready s_axil_rready s_axil_wdata[0] s_axil_wdata[2]}
        {s_axil_awready s_axil_arready s_axil_bvalid s_axil_rvalid s_axil_rdata[0] s_axil_rdata[31]}
}
set checks {}
foreach {interface inputs outputs} $interfaces {
    foreach port $inputs {
        lappend checks $interface $port setup -from max $interface $port hold -from min
    }
    foreach port $outputs {
        lappend checks $interface $port "output max" -to max $interface $port "output min" -to min
    }
}

# worst slack of each, and whether any of its paths meets an sram
set report ${prefix}_$view.rpt
file delete $report
set figures {}
foreach {interface port check side delay} $checks {
    # the slack is read at once, because a later search frees the path in plain OpenSTA
    set path [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay] 0]
    if {$path eq ""} {
        error "port_arcs: no $delay path $side $port in the $view"
    }
    set slack [get_property $path slack]
    report_checks $side [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 2 >> $report
    set sram_paths 0
    if {[llength $srams] && $side eq "-from"} {
        set sram_paths [llength [find_timing_paths -from [get_ports $port] -to $srams -path_delay $delay -unconstrained]]
    } elseif {[llength $srams]} {
        set sram_paths [llength [find_timing_paths -from $srams -to [get_ports $port] -path_delay $delay -unconstrained]]
    }
    dict set figures "$port $check" [list $slack $sram_paths $interface]
}
set channel [open ${prefix}_$view.txt w]
puts $channel $figures
close $channel

# model against block
if {$view eq "model"} {
    set channel [open ${prefix}_block.txt]
    set block [read $channel]
    close $channel
    set lines [list [format "%-3s %-9s %-19s %-11s %9s %9s %11s  %-12s %s" \
        "" interface port check block model "model-block" "model errs" sram]]
    set worst {}
    dict for {key figure} $figures {
        lassign $key port
        set check [lrange $key 1 end]
        if {![dict exists $block $key]} {
            error "port_arcs: ${prefix}_block.txt has no $port $check"
        }
        lassign [dict get $block $key] block_slack sram_paths
        lassign $figure model_slack - interface
        set difference [expr {$model_slack - $block_slack}]
        if {abs($difference) < 0.005} {
            set difference 0.0
            set errs none
        } elseif {$difference > 0} {
            set errs optimistic
        } else {
            set errs pessimistic
        }
        if {$worst eq "" || $difference > [lindex $worst 0]} {
            set worst [list $difference $port $check]
        }
        set sram [expr {$sram_paths ? "yes, estimate" : "no"}]
        lappend lines [format "%-3s %-9s %-19s %-11s %9.2f %9.2f %11.2f  %-12s %s" \
            $corner $interface $port $check $block_slack $model_slack $difference $errs $sram]
    }
    lassign $worst difference port check
    if {$difference > 0} {
        lappend lines [format "%-3s largest optimistic error of the model %.2f ps, %s %s" \
            $corner $difference $port $check]
    } else {
        lappend lines [format "%-3s largest optimistic error of the model none, at most %.2f ps on %s %s" \
            $corner $difference $port $check]
    }
    set channel [open $prefix.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
