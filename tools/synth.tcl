# Synthesis at the slow corner

# Take the output folder, constraints, thread count and RTL files from the command line
lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the slow corner, LVT first for flops and buffers
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read macros last, since the first library sets the units
foreach macro {fakeram_256x64 fakeram7_64x28 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Bar cells that have no scan twin, the larger x1p5 sizes, the full adder cell and the xp33 cells.
# Chains of full adder cells ripple at some 35 ps a bit at the slow corner and made the
# 28-bit accumulators miss the clock, where plain gates give each adder a carry network.
# The small inverting cells (xp5, xp67) map the logic in 917 um2 less than x1 and x2 cells alone
# on release 2.1's RTL. With the xp33 cells too the netlist grew past 63,500 cells for 81 um2 more.
set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* ICG* FAx1_*}

set_thread_count $threads
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_reset_inputs rst_n

# Keep registers by name and polarity, for scan and for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the unit boundaries as cell name prefixes, with logic optimised across them
set_keep_hierarchy -all -across

read_rtl -top iqt $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Lengthen register paths by the flow's synthesis margin, to leave room for placement wires
source [file join [file dirname [info script]] .. flow settings.tcl]
set_layout_estimate -figures [list derate $synthesis_derate]

# Keep instantiated clock gates, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" -quiet]

# Map for area where the clock leaves room, at the most effort: on release 2.1's RTL this took 43 um2
# of cells and 86 ps of estimated slack from the balanced mapping at high effort, for twice the time
synthesize -effort max -goal area -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_estimate -path_count 2 > $out_dir/estimate.rpt
report_checks -path_count 20 -digits 1 > $out_dir/paths.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist -flat -paths $out_dir/iqt.v
