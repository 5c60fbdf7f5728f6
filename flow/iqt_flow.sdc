# Flow constraints

# Leave scan_en free, so that placement and repair see both functional and shift paths
set iqt_scan_free 1
source [file join [file dirname [info script]] .. constraints iqt_func.sdc]
