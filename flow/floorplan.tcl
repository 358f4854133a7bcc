set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# frozen outline, and the starting utilization it gives this netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros from the data flow
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc find_macros {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set particle_queue [find_macros *particle_queue* fakeram_256x128]
set result_queue [find_macros *result_queue* fakeram_256x128]
set banks [lsort -dictionary -command {apply {{a b} {
    regexp {(\d+)\D*$} [$a getName] -> i
    regexp {(\d+)\D*$} [$b getName] -> j
    expr {$i - $j}
}}} [find_macros *grid_store* fakeram_256x64]]
if {[llength $particle_queue] != 1 || [llength $result_queue] != 1 || [llength $banks] != 8} {
    error "floorplan: expected one particle queue, one result queue and eight grid banks"
}

lassign [macro_size $particle_queue] queue_width queue_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set north_y [snap [expr {$core_top - $bank_height}] $macro_grid]
set south_y $core_bottom

# the particle queue stands in the south row facing the west edge, and the result queue is its
# mirror image in the north row facing the east edge, so that rows pass round both of them
set particle_x [snap_up [expr {$core_left + $edge_channel}] $site_grid]
set result_x [snap [expr {$core_right - $edge_channel - $queue_width}] $site_grid]
set result_y [snap [expr {$core_top - $queue_height}] $macro_grid]
place_macro -macro_name [$particle_queue getName] -location [list $particle_x $south_y] -orientation R0
place_macro -macro_name [$result_queue getName] -location [list $result_x $result_y] -orientation MY

# grid banks in facing pairs, each pair with its pins on one channel
set pair_width [expr {2 * $bank_width + $bank_channel}]
set north_span [list [expr {$core_left + $edge_channel}] $result_x]
set south_span [list [expr {$particle_x + $queue_width}] [expr {$core_right - $edge_channel}]]
set least_gap [expr {$min_row_width + 2 * $macro_halo}]
foreach row {north south} y [list $north_y $south_y] first {0 4} {
    lassign [set ${row}_span] left right
    set gap [expr {($right - $left - 2 * $pair_width) / 2}]
    if {$gap < $least_gap} {
        error "floorplan: $row row leaves [format %.2f $gap] um between its macros, less than $least_gap"
    }
    set offset [expr {$row eq "north" ? 0 : $gap}]
    for {set pair 0} {$pair < 2} {incr pair} {
        set x [snap [expr {$left + $offset + $pair * ($pair_width + $gap)}] $site_grid]
        set facing [snap_up [expr {$x + $bank_width + $bank_channel}] $site_grid]
        set index [expr {$first + 2 * $pair}]
        place_macro -macro_name [[lindex $banks $index] getName] -location [list $x $y] -orientation MY
        place_macro -macro_name [[lindex $banks [expr {$index + 1}]] getName] \
            -location [list $facing $y] -orientation R0
    }
}
foreach inst [concat $particle_queue $result_queue $banks] {
    $inst setPlacementStatus FIRM
}
check_macros

# rows, taps and halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# pins by side
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}
set middle [expr {$die_width / 2}]
set clock_region [format "bottom:%.3f-%.3f" [expr {$middle - $clock_pin_span / 2}] \
    [expr {$middle + $clock_pin_span / 2}]]
set_io_pin_constraint -pin_names [port_names {part_in_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {grid_in_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {force_out_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {clk rst_n cfg_rst_n}] -region $clock_region
set_io_pin_constraint -pin_names [port_names {s_axil_* cfg_phase test_mode scan_*}] -region bottom:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance [expr {2 * $core_margin}] -min_distance $pin_spacing

# power grid
source $flow_dir/power.tcl
check_supplies -floorplanning

save_stage 2_floorplan

# scan flops
swap_scan_flops
global_connect
check_supplies -floorplanning
save_stage 2_scan
