# Traversal slice, functional mode

set clock_period 1250
set scan_enable 0
source [file join [file dirname [info script]] rtu_slice.sdc]
