set scan_stagger 0.0
set scan_enable 0
source [file join [file dirname [info script]] fwt_scan.sdc]
