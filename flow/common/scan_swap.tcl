# Scan flop swap

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set report [open $stage_dir/reports/scan.txt w]
if {$block(scan_chains)} {
    lassign [scan_swap $tech(scan_twins) $block(scan_enable)] swapped kept
    puts $report "scan flops swapped in: $swapped"
    puts $report "registers without a scan twin: [llength $kept]"
    foreach name $kept { puts $report "  $name" }
} else {
    puts $report "no scan chains"
}
close $report

source $::env(FLOW_DIR)/common/save.tcl
