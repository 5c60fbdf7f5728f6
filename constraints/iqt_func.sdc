# Functional mode constraints

# Clock
set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Hold scan_en low, so that every flop captures its functional input and every clock gate follows its enable.
# The flow sets iqt_scan_free to leave the pin free, so that repair also sees the shift paths.
if {![info exists iqt_scan_free] || !$iqt_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Coefficient stream
set coef_inputs [get_ports {coef_valid coef_data[*] coef_kind[*] coef_pos[*] coef_last}]
set_input_delay {*}$outside -max 425 $coef_inputs
set_input_delay {*}$outside -min 0 $coef_inputs
set_output_delay {*}$outside -max 425 [get_ports coef_ready]
set_output_delay {*}$outside -min 0 [get_ports coef_ready]

# Reconstruction request
set req_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max 470 $req_inputs
set_input_delay {*}$outside -min 0 $req_inputs
set_output_delay {*}$outside -max 470 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Residual
set res_outputs [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$outside -max 375 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs
set_input_delay {*}$outside -max 375 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# Reset and scan
set half_period [expr {0.5 * $period}]
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $half_period $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
