# Placement with design and timing repair at the setup corner

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set synchronizers [synchronizer_stages [flip_flops] $block(async_inputs)]
if {[info exists block(tie_bit_cells)]} {
    source $::env(FLOW_DIR)/common/tie_bits.tcl
    hold_tie_bits
}

estimate_parasitics -placement
repair_design
strip_adopt $block(strip_ports) $synchronizers
detailed_placement
if {[info exists block(tie_bit_cells)]} { pair_tie_bits }
estimate_parasitics -placement
repair_timing -setup -setup_margin $tech(margin,place,setup)

# Fast flavour on paths short of the block's margin. The swap keeps the footprint, so the
# detailed placement below only re-checks legality.
if {[info exists block(fast_assign_margin)]} {
    source $::env(FLOW_DIR)/common/vt_assign.tcl
    assign_fast_flavour [expr {$tech(margin,place,setup) + $block(fast_assign_margin)}] $block(fast_share_max) \
        $stage_dir/reports/vt_assign.txt -placement
}
strip_adopt $block(strip_ports) $synchronizers
detailed_placement
optimize_mirroring
check_placement -verbose
if {[info exists block(tie_bit_cells)]} { check_tie_bits $stage_dir/reports/tie_bits.txt }

estimate_parasitics -placement
set report [open $stage_dir/reports/timing.txt w]
puts $report "setup corner $block(setup_corner), margin $tech(margin,place,setup) ps"
puts $report "worst slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/reports/paths.txt

# Flow checks
check_constraints
check_macros $tech(manufacturing_grid)
check_supplies $tech(supply)
check_flavour_share $stage_dir/reports/flavours.txt

source $::env(FLOW_DIR)/common/save.tcl
finish_checks $stage_dir
