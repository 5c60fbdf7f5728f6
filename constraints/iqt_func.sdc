# Functional mode constraints

# Clock
# The functional period of the speed grade, in ps. The 1.2 GHz grade's 833 ps is the flow's. The
# 943 ps grade sets iqt_period before it reads this file, and nothing else differs between them.
if {![info exists iqt_period]} {
    set iqt_period 833
}
set period $iqt_period
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Hold scan_en low, so that every flop captures its functional input and every clock gate follows its enable.
# The flow sets iqt_scan_free to leave the pin free, so that repair also sees the shift paths.
if {![info exists iqt_scan_free] || !$iqt_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# Port budgets count from the clock at the notch
# The tree clocks the port registers ahead of the gated registers, at the clock that the notch is
# balanced to, so the neighbours' registers are clocked with them and not at the mean arrival of all
# registers. Every port delay counts from the port register whose clock is nearest the port
# registers' mean. Each input's latest arrival and each output's earliest required time are moved
# by the time from there to the mean of all registers, so that no budget is looser than one counted
# from that mean. Before the tree the delays count from the clock alone.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Give the words '-clock CLOCK -reference_pin PIN' for the port register whose clock is nearest the
# port registers' mean arrival, and '-clock CLOCK' before the tree
source [file join [file dirname [info script]] port_registers.tcl]
proc at_port_register_mean {clock} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    set_propagated_clock [get_clocks $clock]
    set arrivals [dict create]
    foreach pin [port_registers] {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {[string is double -strict $arrival]} {
            dict set arrivals $pin $arrival
        }
    }
    if {![dict size $arrivals]} {
        error "at_port_register_mean: no port register has a clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set nearest [lindex [lsort -real -index 1 [lmap {name arrival} $arrivals { list $name [expr {abs($arrival - $mean)}] }]] 0 0]
    return [list -clock $clock -reference_pin [get_pins $nearest]]
}

# Give the time from a register's clock to the mean arrival of all registers, the largest over the
# corners in the session, in whole picoseconds rounded up, and 0 before the tree
proc lead_to_mean {clock words} {
    set at [lsearch $words -reference_pin]
    if {$at < 0} {
        return 0
    }
    set pin [lindex $words $at+1]
    set lead 0.0
    foreach scene [sta::scenes] {

        # Some timers list scenes as objects, others by name
        if {[catch {$scene name} corner]} {
            set corner $scene
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "lead_to_mean: no rising $clock arrival at [get_full_name $pin] in corner $corner"
        }
        set lead [expr {max($lead, [mean_clock_arrival $clock $corner] - 0.5 * ($early + $late))}]
    }
    return [expr {int(ceil($lead))}]
}

set notch [at_port_register_mean clk]
set notch_lead [lead_to_mean clk $notch]

# Coefficient stream
set coef_inputs [get_ports {coef_valid coef_data[*] coef_kind[*] coef_pos[*] coef_last}]
set_input_delay {*}$notch -max [expr {425 + $notch_lead}] $coef_inputs
set_input_delay {*}$notch -min 0 $coef_inputs
set_output_delay {*}$notch -max 425 [get_ports coef_ready]
set_output_delay {*}$notch -min [expr {-$notch_lead}] [get_ports coef_ready]

# Reconstruction request
set req_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$notch -max [expr {470 + $notch_lead}] $req_inputs
set_input_delay {*}$notch -min 0 $req_inputs
set_output_delay {*}$notch -max 470 [get_ports req_ready]
set_output_delay {*}$notch -min [expr {-$notch_lead}] [get_ports req_ready]

# Residual
set res_outputs [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$notch -max 375 $res_outputs
set_output_delay {*}$notch -min [expr {-$notch_lead}] $res_outputs
set_input_delay {*}$notch -max [expr {375 + $notch_lead}] [get_ports res_ready]
set_input_delay {*}$notch -min 0 [get_ports res_ready]

# Reset
# The chip's reset path keeps the 471.5 ps that half of the 943 ps grade's period gave it, in both grades
set_input_delay {*}$outside -max 471.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# The scan ports are used in shift mode, so they keep half of the period
set half_period [expr {0.5 * $period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $half_period $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
