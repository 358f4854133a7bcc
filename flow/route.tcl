set flow_dir [file dirname [info script]]

# constraints with the tree in place
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/net_layers.tcl

# routing reserve
# m2 and m3 keep no reserve, because a quarter of them held back left single gcells beside pin
# clusters one or two tracks over, though no edge was short of real tracks
set_global_routing_layer_adjustment M2-M3 0
set_global_routing_layer_adjustment M4-M7 0.25
# m6 is the only horizontal layer across a macro, where the sram grid's stacks and a quarter
# held back left three tracks a gcell edge, one short where logic flanked bank 5 in the
# layout of release 1.9 (runs/16_grid_retire_reset_sync.rst); a reserve given back over the
# macros alone cut the edges along each region's border to one track, so m6 keeps less everywhere
set_global_routing_layer_adjustment M6 0.15

set_net_layers

# the router writes a congestion report only where gcell edges overflow, so old ones go first;
# the segments of each global route stay, for the edge table and the usage picture
set out $::env(FLOW_OUT)
set congestion_reports [list $out/congestion.txt $out/congestion_repaired.txt]
set segment_files [list $out/5_1_grt_first_segments.txt $out/5_1_grt_segments.txt]
file delete {*}$congestion_reports {*}$segment_files {*}[lmap name $segment_files {string cat $name .gz}]
global_route -congestion_report_file [lindex $congestion_reports 0] -verbose
write_global_route_segments [lindex $segment_files 0]
estimate_parasitics -global_routing

set slacks [list [slack_line "global route"]]

# repair on global routes
set hold_margin 5
set before [count_cells]
global_route -start_incremental
repair_design
repair_timing -setup {*}$route_setup_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file [lindex $congestion_reports 1]
write_global_route_segments [lindex $segment_files 1]
estimate_parasitics -global_routing
lappend slacks [slack_line "repaired"]
puts "route: repair added [expr {[count_cells] - $before}] cells"

check_placement
global_connect
check_supplies
check_macros

# reports
set reports $out/reports
file mkdir $reports
set summary [open $reports/summary.txt w]
puts $summary [join $slacks \n]
puts $summary "cells [count_cells]"
set edge_counts {}
foreach label {"global route" repaired} report $congestion_reports {
    set edges 0
    if {[file exists $report]} {
        set channel [open $report]
        set edges [regexp -all {violation type} [read $channel]]
        close $channel
    }
    lappend edge_counts $edges
    puts $summary "$label: $edges gcell edges over the adjusted capacity"
}
close $summary
foreach name $segment_files {
    exec gzip -f -n $name
}

# detailed routing starts only from a global route that lists no edge over the adjusted
# capacity; a stopped run keeps its database under another name, for a look at the edges
set edges [lindex $edge_counts end]
if {$edges > 0} {
    save_stage 5_1_grt_stopped
    error "route: stopped, $edges gcell edges over the adjusted capacity after the repair\
        ([lindex $edge_counts 0] after the first global route); detailed routing does not start"
}
save_stage 5_1_grt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} > $reports/setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} > $reports/hold_ff.txt
report_checks -path_delay min -scenes SS -group_path_count 5 -fields {slew cap fanout} > $reports/hold_ss.txt
report_checks -path_delay min -scenes FF_shift -group_path_count 5 -fields {slew cap fanout} > $reports/hold_ff_shift.txt
report_checks -path_delay min -scenes FF_capture -group_path_count 5 -fields {slew cap fanout} > $reports/hold_ff_capture.txt
report_design_area > $reports/area.txt

# routing usage by layer: global route wire over track length in square tiles, for the centre
# of the core and for the whole core, where tiles that a macro covers lose its blocked layers
set segments_file [lindex $segment_files 1].gz
set dbu [$block getDbUnitsPerMicron]
set tile [expr {5 * $dbu}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {int(ceil(double([$core xMax] - $core_x) / $tile))}]
set rows [expr {int(ceil(double([$core yMax] - $core_y) / $tile))}]
set core_width [expr {[$core xMax] - $core_x}]
set core_height [expr {[$core yMax] - $core_y}]
set centre [list [expr {$core_x + $core_width / 4}] [expr {$core_y + $core_height / 4}] \
    [expr {[$core xMax] - $core_width / 4}] [expr {[$core yMax] - $core_height / 4}]]
set macro_layers {M1 M2 M3 M4}
set layers {M2 M3 M4 M5 M6 M7}

proc overlap {a_min a_max b_min b_max} {
    expr {max(0, min($a_max, $b_max) - max($a_min, $b_min))}
}

# free area of each tile on the layers under the macros
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set free [dict create]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x_min [expr {$core_x + $column * $tile}]
        set y_min [expr {$core_y + $row * $tile}]
        set x_max [expr {min($x_min + $tile, [$core xMax])}]
        set y_max [expr {min($y_min + $tile, [$core yMax])}]
        set area [expr {double($x_max - $x_min) * ($y_max - $y_min)}]
        set covered 0.0
        foreach box $macro_boxes {
            lassign $box box_x_min box_y_min box_x_max box_y_max
            set covered [expr {$covered + double([overlap $x_min $x_max $box_x_min $box_x_max]) *
                [overlap $y_min $y_max $box_y_min $box_y_max]}]
        }
        dict set free $column,$row [list $area [expr {$area - $covered}] \
            [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
    }
}

# wire length of each layer in each tile
set wire [dict create]
set segments 0
set channel [open "|gzip -dc $segments_file"]
while {[gets $channel line] >= 0} {
    if {[llength $line] != 6} continue
    lassign $line x1 y1 layer1 x2 y2 layer2
    if {$layer1 ne $layer2} continue
    incr segments
    set along_x [expr {$y1 == $y2}]
    if {$along_x} {
        lassign [lsort -integer [list $x1 $x2]] from to
        set row [expr {($y1 - $core_y) / $tile}]
        for {set column [expr {($from - $core_x) / $tile}]} {$column <= ($to - $core_x) / $tile} {incr column} {
            set x_min [expr {$core_x + $column * $tile}]
            dict incr wire $layer1,$column,$row [overlap $from $to $x_min [expr {$x_min + $tile}]]
        }
    } else {
        lassign [lsort -integer [list $y1 $y2]] from to
        set column [expr {($x1 - $core_x) / $tile}]
        for {set row [expr {($from - $core_y) / $tile}]} {$row <= ($to - $core_y) / $tile} {incr row} {
            set y_min [expr {$core_y + $row * $tile}]
            dict incr wire $layer1,$column,$row [overlap $from $to $y_min [expr {$y_min + $tile}]]
        }
    }
}
close $channel
if {$segments == 0} {
    error "route: no wire segments in the global route"
}

set usage [open $reports/usage.txt w]
puts $usage [format "tiles of %.0f um; centre of the core %.1f %.1f to %.1f %.1f um" [expr {$tile / $dbu}] \
    {*}[lmap value $centre {expr {double($value) / $dbu}}]]
puts $usage [format "%-6s %-7s %7s %8s %8s  %s" layer region tiles mean peak "peak at (um)"]
foreach layer_name $layers {
    set pitch [[[[ord::get_db] getTech] findLayer $layer_name] getPitch]
    foreach region {centre core} {
        set tracks 0.0
        set used 0.0
        set peak 0.0
        set peak_at {}
        set count 0
        dict for {key value} $free {
            lassign $value area open x y
            if {$layer_name in $macro_layers} {
                set area $open
            }
            if {$area < 0.25 * $tile * $tile} continue
            if {$region eq "centre" && !($x >= [lindex $centre 0] && $x < [lindex $centre 2] &&
                $y >= [lindex $centre 1] && $y < [lindex $centre 3])} continue
            set length [expr {[dict exists $wire $layer_name,$key] ? [dict get $wire $layer_name,$key] : 0}]
            set supply [expr {$area / $pitch}]
            set tracks [expr {$tracks + $supply}]
            set used [expr {$used + $length}]
            incr count
            if {$length / $supply > $peak} {
                set peak [expr {$length / $supply}]
                set peak_at [format "%.0f %.0f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
        puts $usage [format "%-6s %-7s %7d %7.1f%% %7.1f%%  %s" $layer_name $region $count \
            [expr {100 * $used / $tracks}] [expr {100 * $peak}] $peak_at]
    }
}
close $usage
