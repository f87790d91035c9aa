# Repair on the extracted routed design, with incremental placement and routing

set hold_timing 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(FLOW_DIR)/common/propagate.tcl
source $::env(FLOW_DIR)/common/port_buffers.tcl

set started [clock seconds]
set block(eco_setup_margin) 0
set block(eco_hold_margin) 0
source $::env(BLOCK_DIR)/eco.tcl
set design [ord::get_db_block]
set synchronizers [synchronizer_stages [flip_flops] $block(async_inputs)]

source $::env(FLOW_DIR)/common/eco_procs.tcl

# Timing as routed
extract_routes $stage_dir/$block(top).spef
set timing_before [timing_figures]
report_timing_summary $stage_dir/reports/timing_before_repair.txt $block(eco_setup_margin) $block(eco_hold_margin)

# The block's own edits, if it has any
remove_fillers
set before [layout_snapshot]
set wires_before [wire_signatures]
global_route -start_incremental
if {[info procs eco_edits] ne ""} { eco_edits }

# Repair of what misses its target. Hold repair also pads endpoints that meet the margin
# narrowly, so it runs only where some endpoint misses, and a layout that meets every target
# stays as it is.
set worst_setup [tcl::mathfunc::min {*}[lmap {key value} $timing_before { expr {[string match "* setup" $key] ? [lindex $value 0] : [continue]} }]]
set worst_hold [tcl::mathfunc::min {*}[lmap {key value} $timing_before { expr {[string match "* hold" $key] ? [lindex $value 0] : [continue]} }]]
set limit_violations [expr {[dict get $timing_before slew] + [dict get $timing_before capacitance] + [dict get $timing_before fanout]}]
set repairs {}

# Every port keeps a buffer of its own. Repair after the clock tree can remap the gate behind a
# port buffer into the port's driver, which the sign-off's electrical check refuses.
set bare_ports [buffer_bare_ports $tech(smallest_buffer,$block(main_flavour))]
if {[llength $bare_ports]} {
    lappend repairs "port buffers added for [llength $bare_ports] ports: [join $bare_ports {, }]"
} else {
    lappend repairs "port buffers not added: every port has one"
}
if {$limit_violations} {
    repair_design
    lappend repairs "design repair run for $limit_violations limit violations"
} else {
    lappend repairs "design repair not run: no limit violation"
}
if {$worst_setup < $block(eco_setup_margin)} {
    repair_timing -setup -setup_margin $block(eco_setup_margin)
    lappend repairs [format "setup repair run: worst setup slack %.1f ps" $worst_setup]
} else {
    lappend repairs [format "setup repair not run: worst setup slack %.1f ps" $worst_setup]
}
if {$worst_hold < $block(eco_hold_margin)} {
    repair_timing -hold -hold_margin $block(eco_hold_margin)
    lappend repairs [format "hold repair run: worst hold slack %.1f ps" $worst_hold]
} else {
    lappend repairs [format "hold repair not run: worst hold slack %.1f ps" $worst_hold]
}
strip_adopt $block(strip_ports) $synchronizers

# Incremental placement. Cells that repair left as they were are LOCKED while the new and
# resized ones are legalised, so that nothing else moves, and PLACED again after.
set repaired [layout_changes $before [layout_snapshot]]
set free [dict create]
foreach kind {added resized moved} {
    foreach name [dict get $repaired $kind] { dict set free $name 1 }
}
set held {}
foreach inst [$design getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Incremental routing: the touched nets lose their wires and get new guides
set after [layout_snapshot]
set changes [layout_changes $before $after]
set nets [touched_nets $before $after $changes]
set report [open $stage_dir/reports/eco_changes.txt w]
foreach kind {added removed resized moved connected} {
    foreach name [dict get $changes $kind] { puts $report "$kind $name" }
}
foreach net $nets { puts $report "rerouted [$net getName]" }
close $report
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {[llength $nets]} {
    set blockages [pin_face_blockages]
    lassign $block(signal_layers) bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $stage_dir/reports/route_drc.rpt -verbose 1
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
}

set rewired 0
dict for {name signature} [wire_signatures] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} { incr rewired }
}

# Flavour share, without fill
check_flavour_share $stage_dir/reports/flavours.txt

# Fill and supplies
filler_placement [concat {*}[lmap flavour $block(flavours) { set tech(filler,$flavour) }]]
lassign $tech(supply) power ground
add_global_connection -net $power -pin_pattern "^${power}$" -power
add_global_connection -net $ground -pin_pattern "^${ground}$" -ground
global_connect
check_placement -verbose

# Flow checks
check_macros $tech(manufacturing_grid)
check_supplies $tech(supply)

source $::env(FLOW_DIR)/common/save.tcl

# The router's own check, antennas, and timing on the new routes
detailed_route -check_only -output_drc $stage_dir/reports/route_check.rpt
set violations 0
set file [open $stage_dir/reports/route_check.rpt]
foreach line [split [read $file] \n] { if {[string match "violation type:*" $line]} { incr violations } }
close $file
set antennas [check_antennas -report_file $stage_dir/reports/antenna.txt]
extract_routes $stage_dir/$block(top).spef
set timing_after [timing_figures]
report_timing_summary $stage_dir/reports/timing.txt $block(eco_setup_margin) $block(eco_hold_margin)
report_clock_arrivals $stage_dir/reports/clock.txt {}
report_paths $stage_dir/reports/paths.txt $stage_dir/reports/hold_paths.txt

# Change report
set report [open $stage_dir/reports/eco.txt w]
puts $report "ECO on $::env(INPUT_DB), parasitics by extract_parasitics with [file tail $tech(rc_rules)]"
puts $report "targets: setup $block(eco_setup_margin) ps, hold $block(eco_hold_margin) ps"
foreach line $repairs { puts $report $line }
set changed 0
foreach kind {added removed resized} { incr changed [llength [dict get $changes $kind]] }
if {$changed} {
    puts $report "cells changed: $changed"
} else {
    puts $report "no repair needed: 0 cells changed"
}
puts $report ""
set kinds [dict create]
foreach name [dict get $changes added] { dict lappend kinds "added [lindex [dict get $after $name] 0]" $name }
foreach name [dict get $changes removed] { dict lappend kinds "removed [lindex [dict get $before $name] 0]" $name }
foreach name [dict get $changes resized] {
    dict lappend kinds "resized [lindex [dict get $before $name] 0] to [lindex [dict get $after $name] 0]" $name
}
foreach key [lsort [dict keys $kinds]] { puts $report [format "%-60s %6d" $key [llength [dict get $kinds $key]]] }
puts $report [format "%-60s %6d" "moved" [llength [dict get $changes moved]]]
puts $report [format "%-60s %6d" "connected anew" [llength [dict get $changes connected]]]
puts $report [format "%-60s %6d" "nets rerouted" [llength $nets]]
puts $report [format "%-60s %6d" "nets with new wires, neighbours moved by the router too" $rewired]
if {![llength $nets]} { puts $report "detailed route not run, since no net was touched" }
puts $report ""
puts $report [format "%-28s %10s %10s %10s %10s" "Timing (ps)" "WNS before" "WNS after" "TNS before" "TNS after"]
set rows {}
foreach mode $block(modes) {
    lappend rows "$mode $block(setup_corner) setup"
    foreach corner $block(hold_corners) { lappend rows "$mode $corner hold" }
}
foreach row $rows {
    lassign [dict get $timing_before $row] wns_before tns_before
    lassign [dict get $timing_after $row] wns_after tns_after
    puts $report [format "%-28s %10.1f %10.1f %10.1f %10.1f" $row $wns_before $wns_after $tns_before $tns_after]
}
puts $report ""
puts $report [format "%-28s %10s %10s" "Limit violations" "before" "after"]
foreach limit {slew capacitance fanout} {
    puts $report [format "%-28s %10d %10d" $limit [dict get $timing_before $limit] [dict get $timing_after $limit]]
}
puts $report ""
puts $report "router violations $violations, antenna violations $antennas"
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report

if {$violations} { flow_fail "$violations markers in the router's check" }
if {$antennas} { flow_fail "$antennas antenna violations" }
foreach limit {slew capacitance fanout} {
    if {[dict get $timing_after $limit]} { flow_fail "[dict get $timing_after $limit] $limit violations after repair" }
}
check_constraints
finish_checks $stage_dir
