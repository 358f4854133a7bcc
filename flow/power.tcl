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
