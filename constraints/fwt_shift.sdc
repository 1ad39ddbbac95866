set scan_stagger 10.0
set scan_enable 1
source [file join [file dirname [info script]] fwt_scan.sdc]
