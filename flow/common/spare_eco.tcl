# Metal-only ECO: the plan of scripts/spare_eco.py applied to spare cells of the routed layout, and
# the touched nets routed again. No cell is added, removed, moved or resized.

set hold_timing 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(FLOW_DIR)/common/propagate.tcl
source $::env(FLOW_DIR)/common/eco_procs.tcl

set started [clock seconds]
set design [ord::get_db_block]
source $::env(SPARE_ECO_PLAN)

# Timing as routed
extract_routes $stage_dir/$block(top).spef
set timing_before [timing_figures]
report_timing_summary $stage_dir/reports/timing_before.txt 0 0

# Names of the plan as written, without the database's escapes
set instances [dict create]
foreach inst [$design getInsts] { dict set instances [string map [list \\ {}] [$inst getName]] $inst }
set nets [dict create]
foreach net [$design getNets] { dict set nets [string map [list \\ {}] [$net getName]] $net }

proc plan_inst {name} {
    if {![dict exists $::instances $name]} { flow_fail "spare ECO: no instance $name in the layout" }
    return [dict get $::instances $name]
}

proc plan_net {name} {
    if {![dict exists $::nets $name]} {
        dict set ::nets $name [odb::dbNet_create $::design $name]
        lappend ::created $name
    }
    return [dict get $::nets $name]
}

proc plan_term {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { flow_fail "spare ECO: [$inst getName] has no pin $pin" }
    return $term
}

# Every change is a connection: a dont_touch instance or net refuses it, so the spares and tie
# bits that the plan touches are freed first
proc free_for_edit {term} {
    set inst [$term getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::freed $inst
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::freed_nets $net
    }
    return $net
}

set before [layout_snapshot]
set wires_before [wire_signatures]
set created {}
set freed {}
set freed_nets {}
set touched [dict create]

global_route -start_incremental

foreach gate $spare_eco_gates {
    lassign $gate name master connections
    set inst [plan_inst $name]
    if {[[$inst getMaster] getName] ne $master} { flow_fail "spare ECO: $name is [[$inst getMaster] getName], the plan has $master" }
    foreach {pin net_name} $connections {
        set term [plan_term $inst $pin]
        set old [free_for_edit $term]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $term disconnect
        }
        set net [plan_net $net_name]
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend freed_nets $net
        }
        $term connect $net
        dict set touched [$net getName] 1
    }
}

foreach move $spare_eco_moves {
    lassign $move name pin old_name new_name
    set term [plan_term [plan_inst $name] $pin]
    set old [free_for_edit $term]
    if {$old eq "NULL" || [string map [list \\ {}] [$old getName]] ne $old_name} {
        flow_fail "spare ECO: $name/$pin is not on $old_name"
    }
    $term disconnect
    $term connect [plan_net $new_name]
    dict set touched [$old getName] 1
    dict set touched [[plan_net $new_name] getName] 1
}

foreach tie $spare_eco_ties {
    lassign $tie source source_pin target target_pin net_name
    set source_term [plan_term [plan_inst $source] $source_pin]
    set target_term [plan_term [plan_inst $target] $target_pin]
    set net [free_for_edit $source_term]
    free_for_edit $target_term
    if {$net eq "NULL" || [string map [list \\ {}] [$net getName]] ne $net_name} { flow_fail "spare ECO: $source/$source_pin does not drive $net_name" }
    if {[$target_term getNet] ne "NULL"} { flow_fail "spare ECO: $target/$target_pin is not open" }
    $source_term disconnect
    $target_term connect $net
    dict set touched [$net getName] 1
}

# The tie bits stay held from later repair; the spares that now carry logic are ordinary cells
foreach inst $freed {
    if {[string match $block(tie_bit_cells)_* [string map [list \\ {}] [$inst getName]]]} { $inst setDoNotTouch 1 }
}

# A metal-only change: the same cells, masters and places
set after [layout_snapshot]
set changes [layout_changes $before $after]
foreach kind {added removed resized moved} {
    if {[llength [dict get $changes $kind]]} {
        flow_fail "spare ECO: [llength [dict get $changes $kind]] cells $kind ([lindex [dict get $changes $kind] 0] first): a metal-only change keeps every cell"
    }
}

# The touched nets lose their wires and are routed again
set reroute {}
foreach name [lsort [dict keys $touched]] {
    set net [$design findNet $name]
    if {$net eq "NULL"} continue
    lappend reroute $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set blockages [pin_face_blockages]
lassign $block(signal_layers) bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $stage_dir/reports/route_drc.rpt -verbose 1
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
foreach net $freed_nets {
    if {[string match spare_net_* [$net getName]]} { $net setDoNotTouch 1 }
}

set rewired {}
dict for {name signature} [wire_signatures] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} { lappend rewired $name }
}

check_placement -verbose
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
report_timing_summary $stage_dir/reports/timing.txt 0 0
report_clock_arrivals $stage_dir/reports/clock.txt {}
report_paths $stage_dir/reports/paths.txt $stage_dir/reports/hold_paths.txt

# Paths through the new logic, setup and hold in every scene
set report [open $stage_dir/reports/eco_paths.txt w]
set eco_nets [lsort -unique [lmap name $created { set name }]]
foreach entry $timing_scenes {
    set scene [lindex $entry 2]
    foreach name $eco_nets {
        foreach delay {max min} {
            sta::with_output_to_variable text {
                report_checks -path_delay $delay -corner $scene -through [get_nets $name] -format full_clock_expanded
            }
            puts $report "Scene $scene, $delay, through $name\n$text"
        }
    }
}
close $report

# Change report
set report [open $stage_dir/reports/eco.txt w]
puts $report "spare ECO on $::env(INPUT_DB) from $::env(SPARE_ECO_PLAN)"
puts $report "spares connected [llength $spare_eco_gates], pins moved [llength $spare_eco_moves], tie bits moved [llength $spare_eco_ties]"
foreach kind {added removed resized moved} { puts $report [format "%-40s %6d" "cells $kind" [llength [dict get $changes $kind]]] }
puts $report [format "%-40s %6d" "cells connected anew" [llength [dict get $changes connected]]]
puts $report [format "%-40s %6d" "nets created" [llength $created]]
puts $report [format "%-40s %6d" "nets touched and routed again" [llength $reroute]]
puts $report [format "%-40s %6d" "nets with new wires, neighbours too" [llength $rewired]]
foreach net $reroute { puts $report "rerouted [$net getName]" }
foreach name $rewired {
    if {![dict exists $touched $name]} { puts $report "rewired by the router [string map [list \\ {}] $name]" }
}
puts $report ""
puts $report [format "%-28s %10s %10s %10s %10s" "Timing (ps)" "WNS before" "WNS after" "TNS before" "TNS after"]
foreach entry $timing_scenes {
    lassign $entry mode corner scene
    foreach kind {setup hold} {
        set row "$mode $corner $kind"
        lassign [dict get $timing_before $row] wns_before tns_before
        lassign [dict get $timing_after $row] wns_after tns_after
        puts $report [format "%-28s %10.1f %10.1f %10.1f %10.1f" $row $wns_before $wns_after $tns_before $tns_after]
    }
}
puts $report ""
puts $report "router violations $violations, antenna violations $antennas"
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report

if {$violations} { flow_fail "$violations markers in the router's check" }
if {$antennas} { flow_fail "$antennas antenna violations" }
foreach limit {slew capacitance fanout} {
    if {[dict get $timing_after $limit]} { flow_fail "[dict get $timing_after $limit] $limit violations after the ECO" }
}
check_constraints
finish_checks $stage_dir
