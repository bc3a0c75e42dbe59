# Traversal unit top, scan shift mode

set clock_period 10000
set scan_enable 1

# While shifting, every interface gets half the 10 ns shift period outside the top.
foreach interface {ray node_request node_response leaf tmax register scan register_scan} {
  set ${interface}_budget 5000
}

source [file join [file dirname [info script]] rtu.sdc]
