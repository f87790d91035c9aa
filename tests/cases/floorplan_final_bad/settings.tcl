# Bad case for scripts/check_floorplan.tcl on the routed layout: a target 1.5 points above the
# one the floorplan was sized for, which the routed design must fail on ("utilization ... of the
# routed layout").
set block(utilization) 0.545
