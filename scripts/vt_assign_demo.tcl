# Fast flavour assignment on a placed database, as the placement step would run it

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/vt_assign.tcl

# The block's share limit unless SHARE_MAX gives another
set share_max [expr {[info exists ::env(SHARE_MAX)] ? $::env(SHARE_MAX) : $block(fast_share_max)}]
estimate_parasitics -placement
assign_fast_flavour $::env(TARGET_PS) $share_max $stage_dir/reports/vt_assign.txt -placement

# Footprint swaps must leave the placement legal, and the flow's own share check must pass at
# the limit that the step was given
check_placement -verbose
set block(fast_share_max) $share_max
check_flavour_share $stage_dir/reports/flavours.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/reports/paths.txt

if {[llength $flow_failures]} {
    puts "vt_assign demo: [llength $flow_failures] problems"
    exit 1
}
