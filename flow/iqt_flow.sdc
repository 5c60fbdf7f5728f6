# Flow constraints

# Leave scan_en free, so that placement and repair see both functional and shift paths
set iqt_scan_free 1
source [file join [file dirname [info script]] .. constraints iqt_func.sdc]

# Scan enable in shift
# With scan_en free, the flow times its paths to every scan and clock gate enable at the functional
# clock, and repair built a deep tree of about 1,850 buffers to meet it. Those paths exist only in
# shift mode, since the functional mode holds scan_en low. Shift gives them half of its 10 ns period,
# so five functional periods, less the half period of input delay, are stricter than shift mode.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
