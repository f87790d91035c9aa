# Clock trees, then setup and hold repair against the propagated clocks

set hold_timing 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/common/port_buffers.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(BLOCK_DIR)/clock.tcl

set synchronizers [synchronizer_stages [flip_flops] $block(async_inputs)]

# Port buffers
set report [open $stage_dir/reports/port_buffers.txt w]
puts $report "ports buffered: [buffer_bare_ports $tech(smallest_buffer,$block(main_flavour))]"
close $report

# Clock trees. The tree builder puts memories on a macro tree of their own, apart from the
# registers, so their clock pins come off for the build and hang on the register tree after.
set_wire_rc -clock -layer $block(clock_layer)
estimate_parasitics -placement
set memory_pins [detach_memory_clocks]
set flavour $block(clock_flavour)
clock_tree_synthesis -buf_list $tech(clock_buffers,$flavour) -root_buf [lindex $tech(clock_buffers,$flavour) end] \
    -no_inverters -max_skew $block(clock_max_skew) -max_slew $block(clock_max_slew)
set attached [attach_memory_clocks $memory_pins $tech(buffers,$flavour)]

# Spare flops onto the nearest ungated leaf of their clock, where the block asks for it. The tree
# builder clusters the fixed spares with whatever registers lie about, so a spare can end up on a
# leaf tens of microns away with a nearer ungated one beside it.
if {[info exists block(spare_leaf)]} {
    if {$block(spare_leaf) ne "nearest_ungated"} { error "clock: block(spare_leaf) $block(spare_leaf) is not known (nearest_ungated)" }
    if {![info exists ::env(SPARE_RECORD)]} { error "clock: block(spare_leaf) is set, but the block has no spare cells" }
    source $::env(FLOW_DIR)/common/spare_leaves.tcl
    hang_spare_flops $::env(SPARE_RECORD)
}

# Port budgets follow the tree
source $::env(FLOW_DIR)/common/propagate.tcl
set attached [size_memory_gates $attached]
report_clock_arrivals $stage_dir/reports/clock_before_repair.txt $attached

# Setup, then hold at every corner
repair_timing -setup -setup_margin $tech(margin,cts,setup)
# Fast flavour ahead of hold repair, which must see the faster paths
if {[info exists block(fast_assign_margin)]} {
    source $::env(FLOW_DIR)/common/vt_assign.tcl
    assign_fast_flavour [expr {$tech(margin,cts,setup) + $block(fast_assign_margin)}] $block(fast_share_max) \
        $stage_dir/reports/vt_assign.txt -placement
}
# The library's hold margin, unless the block gives its own
set hold_margin [expr {[info exists block(hold_margin)] ? $block(hold_margin) : $tech(margin,cts,hold)}]
repair_timing -hold -hold_margin $hold_margin
strip_adopt $block(strip_ports) $synchronizers
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $stage_dir/reports/timing.txt $tech(margin,cts,setup) $hold_margin
report_clock_arrivals $stage_dir/reports/clock.txt $attached
report_paths $stage_dir/reports/paths.txt $stage_dir/reports/hold_paths.txt

# Spare flops: the leaf that drives each clock pin, and the clock gates between it and its port
if {[info exists ::env(SPARE_RECORD)]} { check_spare_clocks $::env(SPARE_RECORD) $stage_dir/reports/spare_clocks.txt }
if {[info exists block(spare_leaf)]} { check_spare_leaves $::env(SPARE_RECORD) $stage_dir/reports/spare_leaves.txt }

# Flow checks
check_constraints
check_macros $tech(manufacturing_grid)
check_supplies $tech(supply)
check_flavour_share $stage_dir/reports/flavours.txt

source $::env(FLOW_DIR)/common/save.tcl
finish_checks $stage_dir
