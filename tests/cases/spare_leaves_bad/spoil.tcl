# Spare leaf check on a copy of the clock tree's database: every spare flop hung on its nearest
# ungated leaf must pass, then spare_0_flop moved to the farthest ungated leaf of its clock must fail

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/common/spare_leaves.tcl

set record $::env(SPARE_RECORD)
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Good input
hang_spare_flops $record
check_spare_leaves $record $stage_dir/good.txt
if {[llength $flow_failures]} {
    puts "spare-leaves-bad: the check failed [llength $flow_failures] spare flops on their nearest ungated leaf"
    exit 2
}
puts "spare-leaves-bad: every spare flop on its nearest ungated leaf passes"

# Far leaf
set flop [[ord::get_db_block] findInst spare_0_flop]
if {$flop eq "NULL"} { error "spare-leaves-bad: no instance spare_0_flop" }
set clock [$flop findITerm $tech(pin,clock)]
lassign [pin_xy $clock] x y
set far ""
foreach leaf [port_leaves [ungated_leaves [tree_buffers]] [clock_source $flop]] {
    lassign $leaf net port leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$far eq "" || $distance > $far_distance} { set far $net; set far_distance $distance }
}
if {$far eq "" || $far eq [$clock getNet]} { error "spare-leaves-bad: no other ungated leaf for spare_0_flop" }
$clock disconnect
$clock connect $far
puts [format "spare-leaves-bad: moved spare_0_flop's clock pin to %s, %.3f um away" [$far getName] [expr {$far_distance / $dbu}]]

check_spare_leaves $record $stage_dir/bad.txt
puts "spare-leaves-bad: [llength $flow_failures] problems"
exit [expr {[llength $flow_failures] ? 1 : 0}]
