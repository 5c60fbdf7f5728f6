# Scan shift mode constraints

# Clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Hold scan_en high, so that every flop shifts from its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Spare clock gates
# Their enable is tied low until a metal-only ECO moves it, so the timer would see their flops as
# unclocked and the scan input after each run of them as unconstrained. The gates are taken as
# open, as an ECO leaves them, so that the spare flops are clocked and the scan links through them
# are timed. Before the spare cell stage no such pin exists.
set spare_gate_enables [get_pins -quiet spare_clock_gate_*/ENA]
if {[llength $spare_gate_enables]} {
    set_case_analysis 1 $spare_gate_enables
}

# Port electrical environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28 */fakeregfile_128x64}]

# Every port gets half the shift period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period [expr {0.5 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $half_period $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $half_period [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
