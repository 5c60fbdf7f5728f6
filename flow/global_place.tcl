# Global placement

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Place for timing, with the power grid and macros fixed
global_placement -timing_driven -density $place_density

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
