# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $vertical_strap_width -spacing $vertical_strap_spacing \
    -pitch $vertical_strap_pitch -offset $vertical_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# the rails reach the m9 straps by stacked vias, because m3 to m7 carry no supply straps
add_pdn_connect -grid core -layers {M2 M9}

# sram grid
# the m8 straps are kept to the macros, because over the rows they would block the stacked
# vias from the rails to m9, and no strap on m3 to m7 may take their place
# the grid's halo stops short of the rows, so that the last rail beside a macro keeps its vias
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 [expr {$macro_halo - 2 * $row_height}]]
add_pdn_stripe -grid sram -layer M8 -width $horizontal_strap_width -spacing $horizontal_strap_spacing \
    -pitch $horizontal_strap_pitch -offset $horizontal_strap_offset
add_pdn_connect -grid sram -layers {M4 M9}
# the kit's spacing rule on v8 needs a wider cut pitch than pdngen's default
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

# sparse stacks at the sram pins
# pdngen drops a stack from each m4 supply pin to every m9 strap that crosses it, one each 0.384 um,
# and near a macro's pin edge their m5 to m7 pads left the m6 tracks to the pins short at global
# route, so the columns there are thinned to one stack in sram_stack_step
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_reach [expr {round($sram_pin_reach * $dbu)}]
set pin_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    # the fakeram pins lie on the left edge of the lef, which MY turns to the right
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    lappend pin_edges [list $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed 0
set kept 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set at [dict create]
        set stacks [dict create]
        foreach sbox [$swire getWires] {
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            set near_pins 0
            foreach macro $pin_edges {
                lassign $macro edge x_min y_min x_max y_max
                if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max && abs($x - $edge) < $edge_reach} {
                    set near_pins 1
                    break
                }
            }
            if {!$near_pins} continue
            dict lappend at "$x $y" $sbox
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "M4"} {
                    dict lappend stacks $x $y
                }
            }
        }
        dict for {x column} $stacks {
            set index 0
            foreach y [lsort -integer $column] {
                if {$index % $sram_stack_step == 0} {
                    incr kept
                } else {
                    foreach sbox [dict get $at "$x $y"] {
                        if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} {
                            odb::dbSBox_destroy $sbox
                        }
                    }
                    incr removed
                }
                incr index
            }
        }
    }
}
puts "power: $kept sram stacks kept at the pin edges, $removed removed"
