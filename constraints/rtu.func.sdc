# Traversal unit top, functional mode

set clock_period 1250
set scan_enable 0

# interface budgets outside the top, in ps
set ray_budget 680
set node_request_budget 560
set node_response_budget 500
set leaf_budget 500
set tmax_budget 560
set register_budget 4000

# The scan ports have no budget of their own. They get half the period of their clock, as the slices' ports do.
set scan_budget 625
set register_scan_budget 5000

source [file join [file dirname [info script]] rtu.sdc]
