# Repair and detailed placement

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Buffer the ports, so that each port sees one cell of known drive
buffer_ports

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner before legalizing, and count what it adds
report_design_area
repair_timing -setup -setup_margin $placement_setup_margin
report_design_area

# Legalize, then repair what legalizing moved
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $placement_setup_margin
detailed_placement
check_placement -verbose
report_design_area

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
