# Traversal slice, scan shift mode

set clock_period 10000
set scan_enable 1
source [file join [file dirname [info script]] rtu_slice.sdc]
