# Scan flop swap

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl

lassign [scan_swap $tech(scan_twins) $block(scan_enable)] swapped kept
set report [open $stage_dir/reports/scan.txt w]
puts $report "scan flops swapped in: $swapped"
puts $report "registers without a scan twin: [llength $kept]"
foreach name $kept { puts $report "  $name" }
close $report

source $::env(FLOW_DIR)/common/save.tcl
