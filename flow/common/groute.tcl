# Global route, antenna check, and setup and hold repair on the routes

set hold_timing 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(FLOW_DIR)/common/propagate.tcl

set synchronizers [synchronizer_stages [flip_flops] $block(async_inputs)]

# Routes
global_route -congestion_report_file $stage_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
# The library's hold margin, unless the block gives its own
set hold_margin [expr {[info exists block(hold_margin)] ? $block(hold_margin) : $tech(margin,grt,hold)}]
report_timing_summary $stage_dir/reports/timing_before_repair.txt $tech(margin,grt,setup) $hold_margin

# Antennas. A kit without a diode cell (ASAP7) can only be repaired by bridges, and a violation
# left after the repair stops the step.
set antennas [check_antennas -report_file $stage_dir/reports/antenna_before.txt]
if {$antennas} { repair_antennas {} -jumper_only -ratio_margin 10 }

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $tech(margin,grt,setup)
if {[info exists block(fast_assign_margin)]} {
    source $::env(FLOW_DIR)/common/vt_assign.tcl
    assign_fast_flavour [expr {$tech(margin,grt,setup) + $block(fast_assign_margin)}] $block(fast_share_max) \
        $stage_dir/reports/vt_assign.txt -global_routing
}
repair_timing -hold -hold_margin $hold_margin
strip_adopt $block(strip_ports) $synchronizers
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion.rpt

estimate_parasitics -global_routing
set antennas [check_antennas -report_file $stage_dir/reports/antenna.txt]
if {$antennas} { flow_fail "$antennas antenna violations after global route" }
report_timing_summary $stage_dir/reports/timing.txt $tech(margin,grt,setup) $hold_margin
set report [open $stage_dir/reports/timing.txt a]
puts $report "antenna violations $antennas"
close $report
report_clock_arrivals $stage_dir/reports/clock.txt {}
report_paths $stage_dir/reports/paths.txt $stage_dir/reports/hold_paths.txt

# Flow checks
check_constraints
check_macros $tech(manufacturing_grid)
check_supplies $tech(supply)
check_flavour_share $stage_dir/reports/flavours.txt

source $::env(FLOW_DIR)/common/save.tcl
finish_checks $stage_dir
