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

# pins where release 1.2 has them
# the tile is laid out around the released pins, so each pin is placed from the released
# DEF's pin section and no pin placer runs
set channel [open $flow_dir/$frozen_pins]
set pin_text [read $channel]
close $channel
if {![regexp {\nPINS \d+ ;(.*)\nEND PINS} $pin_text -> pin_text]} {
    error "floorplan: $frozen_pins has no pin section"
}
set placed 0
foreach entry [lrange [split [string map [list "\n    - " \x01] $pin_text] \x01] 1 end] {
    set name [lindex $entry 0]
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1] ||
        ![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $entry -> x y]} {
        error "floorplan: pin $name of $frozen_pins has no single layer rectangle placed in N"
    }
    # the pin's own rectangle, since the pin placer would round a half-nanometre centre
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: pin $name of $frozen_pins is not a port of the netlist"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] \
        [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus PLACED
    incr placed
}
set ports [llength [lsearch -all -inline -not [lmap port [get_ports *] {get_full_name $port}] {V[DS][DS]}]]
if {$placed != $ports} {
    error "floorplan: $frozen_pins places $placed pins, the netlist has $ports signal ports"
}
puts "floorplan: $placed pins placed as in $frozen_pins"

# power grid
source $flow_dir/power.tcl
check_supplies -floorplanning

save_stage 2_floorplan

# scan flops
swap_scan_flops
global_connect
check_supplies -floorplanning
save_stage 2_scan
