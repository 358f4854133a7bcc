# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the m8 straps lie between the rails, one in each gap with the nets alternating, so that
# no rail lies under a strap of the other net and every rail keeps its stacks to m9
# the stacks keep m5 and m7 at their minimum width, because m7 may be at most 0.64 um wide,
# and take a cut pitch that leaves the v6 cuts 45 nm apart
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $horizontal_strap_width \
    -spacing [expr {$row_height - $horizontal_strap_width}] -pitch [expr {2 * $row_height}] \
    -offset [expr {$row_height / 2}]
add_pdn_stripe -grid core -layer M9 -width $vertical_strap_width -spacing $vertical_strap_spacing \
    -pitch $vertical_strap_pitch -offset $vertical_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -min_width_layers {M5 M7}
# the kit's spacing rule on v8 needs a wider cut pitch than pdngen's default
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

pdngen

# m8 over the srams
# the core straps cross the srams, so that the macros are fed sideways on m8 and not only
# down the m9 straps over them; a strap stays where it clears every supply pin by the m8
# spacing and is cut back to the macro's sides elsewhere, where it would block the stacks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(($horizontal_strap_width / 2 + $upper_spacing) * $dbu)}]
set margin [expr {round($upper_spacing * $dbu)}]
set pin_bands {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bands {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend bands [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
            }
        }
    }
    lappend pin_bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bands]
}

set spans [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} continue
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach macro $pin_bands {
                lassign $macro x_min y_min x_max y_max bands
                if {$y < $y_min || $y > $y_max || [$sbox xMax] <= $x_min || [$sbox xMin] >= $x_max} continue
                set clear 1
                foreach band $bands {
                    lassign $band low high
                    if {$y + $clearance > $low && $y - $clearance < $high} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    dict lappend spans $sbox [list [expr {$x_min - $margin}] [expr {$x_max + $margin}]]
                }
            }
        }
    }
}
set cut_straps [dict size $spans]
set cut_spans {}
dict for {sbox cuts} $spans {
    set swire [$sbox getSWire]
    set layer [$sbox getTechLayer]
    set type [$sbox getWireShapeType]
    lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
    odb::dbSBox_destroy $sbox
    set from $x0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut x_min x_max
        if {$x_min > $from} {
            odb::dbSBox_create $swire $layer $from $y0 $x_min $y1 $type
        }
        set from [expr {max($from, $x_max)}]
        lappend cut_spans [list $swire $y0 $y1 $x_min $x_max]
    }
    if {$x1 > $from} {
        odb::dbSBox_create $swire $layer $from $y0 $x1 $y1 $type
    }
}
foreach item $cut_spans {
    lassign $item swire y0 y1 x_min x_max
    foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} continue
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$y > $y0 && $y < $y1 && $x > $x_min && $x < $x_max} {
            odb::dbSBox_destroy $sbox
        }
    }
}
puts "power: $cut_straps m8 straps cut back at the srams"

# sram grid
# built on the wires above, so that pdngen keeps the core straps that cross the macros
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo 0
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $stack_cut_pitch -min_width_layers {M5 M7}

pdngen

# sparse stacks at the sram pins
# pdngen drops a stack from each m4 supply pin to every m9 strap that crosses it, one each 0.384 um,
# and near a macro's pin edge their m6 pads left the m6 tracks to the pins short at global
# route, so the columns there are thinned to one stack in sram_stack_step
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
