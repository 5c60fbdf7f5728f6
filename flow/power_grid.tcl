# Power grid

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(FLOW_IN).odb

# Connect every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# It has rails on M1 and M2, a sparse M5 and M6 mesh, and M7 to M9 straps up to the block pins on M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_mesh_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_mesh_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.5 -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing 1.6 -pitch $top_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing 1.6 -pitch $top_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the vias above M6 at the cut pitches that keep the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the SRAM grid
# Its M5 straps cross the supply pins that run along each SRAM on M4, and join the M6 mesh.
# The grid's halo is half that of the rows, so that the core straps still reach the rails beside each SRAM.
set grid_halo [expr {0.5 * $macro_halo}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
