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
# the model as delivered, or another one, such as the writer's own, for the check's bad input
set model_lib [expr {[info exists ::env(ARCS_LIB)] ? $::env(ARCS_LIB) : "$out/$name.lib"}]
if {$view eq "model"} {
    read_liberty $model_lib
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
# the block as the sign-off times it, with the 5% derates on its cells and nets and 10% on the
# srams, whose views are typical only; the model as a tile uses it, with no derate on the
# model's instance, so that it must carry the derates itself
read_sdc $root/constraints/arcs.sdc
set_propagated_clock [all_clocks]
set srams {}
if {$view eq "block"} {
    set srams [get_cells -filter "ref_name =~ fakeram_*" *]
    set_timing_derate -early 0.95 -cell_delay -net_delay
    set_timing_derate -late 1.05 -cell_delay -net_delay
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
    # a net's reduced model is kept from the first arrival asked for
    read_spef $out/$name.spef
}
# ARCS_TILE_DERATES=1: a tile that derates the model's instance too, against the rule of use, to
# show the pessimism that this adds; the bound on pessimism is then not applied
set tile_derates [expr {$view eq "model" && [info exists ::env(ARCS_TILE_DERATES)] && $::env(ARCS_TILE_DERATES)}]
if {$tile_derates} {
    set_timing_derate -early 0.95 -cell_delay [get_cells u_sge]
    set_timing_derate -late 1.05 -cell_delay [get_cells u_sge]
}

# port paths
# every bit of every interface in each direction; a port with no timed path, such as a data bit
# that the block ignores, must have none in the other view either
set interfaces {
    particle {part_in_valid part_in_data[*]} {part_in_ready}
    grid {grid_in_valid grid_in_data[*]} {grid_in_ready}
    force {force_out_ready} {force_out_valid force_out_data[*]}
    phase {cfg_phase} {}
    axil {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready
        s_axil_arvalid s_axil_araddr[*] s_axil_rready}
        {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid
        s_axil_rdata[*] s_axil_rresp[*]}
}
set checks {}
foreach {interface inputs outputs} $interfaces {
    foreach port [lmap object [get_ports $inputs] {get_full_name $object}] {
        lappend checks $interface $port setup -from max $interface $port hold -from min
    }
    foreach port [lmap object [get_ports $outputs] {get_full_name $object}] {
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
        dict set figures "$port $check" [list none 0 $interface]
        continue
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
# a model arc is optimistic where its slack is larger than the block's by more than 0.005 ps,
# half a unit of the last digit that the writer prints; no arc may be optimistic, and none
# pessimistic by more than the bound below
set pessimism_bound 5.0
if {$view eq "model"} {
    set channel [open ${prefix}_block.txt]
    set block [read $channel]
    close $channel
    set lines [list [format "%-3s %-9s %-19s %-11s %9s %9s %11s  %-12s %s" \
        "" interface port check block model "model-block" "model errs" sram]]
    set faults {}
    set summary {}
    dict for {key figure} $figures {
        lassign $key port
        set check [lrange $key 1 end]
        if {![dict exists $block $key]} {
            error "port_arcs: ${prefix}_block.txt has no $port $check"
        }
        lassign [dict get $block $key] block_slack sram_paths
        lassign $figure model_slack - interface
        if {$block_slack eq "none" || $model_slack eq "none"} {
            if {$block_slack ne $model_slack} {
                lappend faults "$port $check has a path in one view only (block $block_slack, model $model_slack)"
            }
            continue
        }
        set difference [expr {$model_slack - $block_slack}]
        if {abs($difference) < 0.005} {
            set difference 0.0
            set errs none
        } elseif {$difference > 0} {
            set errs optimistic
            lappend faults [format "%s %s is optimistic by %.2f ps" $port $check $difference]
        } else {
            set errs pessimistic
            if {-$difference > $pessimism_bound && !$tile_derates} {
                lappend faults [format "%s %s is pessimistic by %.2f ps, over %.1f ps" $port $check [expr {-$difference}] $pessimism_bound]
            }
        }
        set group "$interface {$check}"
        if {![dict exists $summary $group]} {
            dict set summary $group [list 0 $difference $difference]
        }
        lassign [dict get $summary $group] count high low
        dict set summary $group [list [incr count] [expr {max($high, $difference)}] [expr {min($low, $difference)}]]
        set sram [expr {$sram_paths ? "yes, estimate" : "no"}]
        lappend lines [format "%-3s %-9s %-19s %-11s %9.2f %9.2f %11.2f  %-12s %s" \
            $corner $interface $port $check $block_slack $model_slack $difference $errs $sram]
    }
    # by interface and check: the arcs, the largest optimistic error (model-block above 0) and the
    # largest pessimism
    lappend lines "" [format "%-3s %-9s %-11s %5s %16s %16s" "" interface check arcs "most optimistic" "most pessimistic"]
    dict for {group figure} $summary {
        lassign $group interface check
        lassign $figure count high low
        set optimistic none
        if {$high > 0} {
            set optimistic [format %.2f $high]
        }
        lappend lines [format "%-3s %-9s %-11s %5d %16s %16.2f" $corner $interface $check $count \
            $optimistic [expr {$low < 0 ? -$low : 0.0}]]
    }
    if {[llength $faults]} {
        lappend lines "" "FAIL: [llength $faults] arcs of the model are optimistic, or pessimistic beyond $pessimism_bound ps:"
        lappend lines {*}[lrange $faults 0 19]
    } elseif {$tile_derates} {
        lappend lines "" "$corner: no arc of the model is optimistic with the tile's derates on its instance too;\
            the pessimism that these add is the last column"
    } else {
        lappend lines "" "$corner: no arc of the model is optimistic, and none pessimistic beyond $pessimism_bound ps"
    }
    # the comparison is kept either way, and the check's own file only where it passed
    set channel [open ${prefix}_compare.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join [lrange $lines end-[expr {[dict size $summary] + 3}] end] \n]
    if {[llength $faults]} {
        error "port_arcs: [llength $faults] arcs of $model_lib are optimistic, or pessimistic beyond $pessimism_bound ps"
    }
    file copy -force ${prefix}_compare.txt $prefix.txt
}
