# Functional ECO by the router's own netlist update, measured as the library's stage measures it

set hold_timing 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(FLOW_DIR)/common/propagate.tcl
source $::env(FLOW_DIR)/common/eco_procs.tcl

# NETLIST_UPDATE_HOOK calls the router's command. With NETLIST_UPDATE=cells it changes the cells
# alone, which are legalized and routed here. With layout it also places them and routes them
# globally, so only detailed routing follows.
set mode $::env(NETLIST_UPDATE)
if {$mode ni {cells layout}} { error "feco-router: NETLIST_UPDATE must be cells or layout, not $mode" }
set design [ord::get_db_block]
set dbu [[$design getTech] getDbUnitsPerMicron]

# Scan chain from its input port through scan inputs and repeaters: its length, or where it breaks
proc trace_chain {index} {
    global block tech
    set design [ord::get_db_block]
    set bterm [$design findBTerm "$block(scan_in)\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "broken after 0" }
    set net [$bterm getNet]
    set length 0
    for {set steps 0} {$steps < 100000} {incr steps} {
        set found {}
        set queue [list $net]
        for {set depth 0} {[llength $queue] && $depth < 12} {incr depth} {
            set next_queue {}
            foreach wire $queue {
                foreach port [$wire getBTerms] {
                    if {[$port getName] eq "$block(scan_out)\[$index\]"} { lappend found port }
                }
                foreach iterm [$wire getITerms] {
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq $tech(pin,scan_in)} {
                        lappend found $inst
                    } elseif {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_repeater [$inst getMaster]]} {
                        set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
                        if {$output ne "NULL"} { lappend next_queue $output }
                    }
                }
            }
            set queue $next_queue
        }
        if {[llength $found] != 1} { return "broken after $length" }
        if {$found eq "port"} { return $length }
        incr length
        set net [[$found findITerm $tech(pin,scan_out)] getNet]
        if {$net eq "NULL"} { return "broken after $length" }
    }
    return "does not end"
}

proc scan_state {} {
    global block tech
    set design [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $block(scan_chains)} {incr index} { lappend chains [trace_chain $index] }
    set scan_flops 0
    set enabled 0
    foreach inst [flip_flops] {
        if {[$inst findITerm $tech(pin,scan_in)] ne "NULL"} { incr scan_flops }
        set enable [$inst findITerm $tech(pin,scan_enable)]
        if {$enable ne "NULL" && [$enable getNet] ne "NULL"} { incr enabled }
    }
    dict create chains $chains enabled $enabled scan_flops $scan_flops flops [llength [flip_flops]]
}

# Clock tree cells: those that drive a clock net
proc clock_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [drives_clock $inst]} { lappend cells [$inst getName] }
    }
    return $cells
}

proc register_names {} { lsort [lmap inst [flip_flops] { $inst getName }] }

# Start as routed
set started [clock seconds]
extract_routes $stage_dir/$block(top).spef
set timing_before [timing_figures]
report_timing_summary $stage_dir/reports/timing_before.txt 0 0
set before [layout_snapshot]
set wires_before [wire_signatures]
set scan_before [scan_state]
set clock_before [clock_cells]
set registers_before [register_names]
set design_nets_before [llength [$design getNets]]

# The router's command on the new netlist
if {$mode eq "cells"} {
    global_route -start_incremental
    remove_fillers
}
set update_started [clock seconds]
set netlist_update(result) ""
source $::env(NETLIST_UPDATE_HOOK)
set update_time [expr {[clock seconds] - $update_started}]
puts "feco-router: netlist update returned '$netlist_update(result)' after $update_time s"
set design [ord::get_db_block]

# Constraints again, since those that name a replaced cell are dropped with it
foreach timing_mode [lrange $block(modes) 1 end] {
    set_mode $timing_mode
    read_constraints $block(sdc,$timing_mode)
    set_propagated_clock [all_clocks]
}
set_mode $main_mode
read_constraints $block(sdc,$main_mode)
set_propagated_clock [all_clocks]

# Legal places for the new cells with every start cell locked, and incremental routing of every
# net whose pins changed, as the library's stage does
if {$mode eq "cells"} {
    set held {}
    foreach inst [$design getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master location orient
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} continue
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $held { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
    check_placement -verbose
}
set after [layout_snapshot]
set changes [layout_changes $before $after]
set nets [touched_nets $before $after $changes]
if {$mode eq "cells"} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
}
set blockages [pin_face_blockages]
lassign $block(signal_layers) bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $stage_dir/reports/route_drc.rpt -verbose 1
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
set rewired 0
dict for {name signature} [wire_signatures] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} { incr rewired }
}

# Fill and supplies
filler_placement [concat {*}[lmap flavour $block(flavours) { set tech(filler,$flavour) }]]
lassign $tech(supply) power ground
add_global_connection -net $power -pin_pattern "^${power}$" -power
add_global_connection -net $ground -pin_pattern "^${ground}$" -ground
global_connect
check_placement -verbose
source $::env(FLOW_DIR)/common/save.tcl

# Router check, antennas and timing on the new routes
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
set run_time [expr {[clock seconds] - $started}]

set scan_after [scan_state]
set clock_after [clock_cells]
set registers_after [register_names]
set kept_registers 0
foreach name $registers_before { if {$name in $registers_after} { incr kept_registers } }
set kept_clock 0
foreach name $clock_before { if {$name in $clock_after} { incr kept_clock } }

# Change report, in the lines of the library's stage report
set report [open $stage_dir/reports/functional_eco.txt w]
puts $report "netlist update ($mode) of $::env(INPUT_DB) to $::env(NETLIST)"
puts $report "  scan chain lengths: [join [dict get $scan_after chains] {, }]"
puts $report "  scan chain lengths before: [join [dict get $scan_before chains] {, }]"
puts $report "  scan flops: [dict get $scan_before scan_flops] of [dict get $scan_before flops] before, [dict get $scan_after scan_flops] of [dict get $scan_after flops] after"
puts $report "  scan enables connected: [dict get $scan_before enabled] before, [dict get $scan_after enabled] after"
puts $report "  register names kept: $kept_registers of [llength $registers_before]"
puts $report "  clock tree cells kept: $kept_clock of [llength $clock_before], [llength $clock_after] after"
foreach index [lsearch -all -regexp [lmap bterm [$design getBTerms] { $bterm getName }] "^$block(scan_out)"] {
    set bterm [lindex [$design getBTerms] $index]
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { lappend drivers "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]" }
    }
    puts $report "  [$bterm getName] driven by [join $drivers {, }]"
}
set counts [dict create]
foreach kind {added removed resized moved connected} { dict set counts $kind [llength [dict get $changes $kind]] }
puts $report ""
puts $report [format "%-40s %6d" "cells added" [dict get $counts added]]
puts $report [format "%-40s %6d" "cells removed" [dict get $counts removed]]
puts $report [format "%-40s %6d" "cells resized" [dict get $counts resized]]
puts $report [format "%-40s %6d" "cells moved" [dict get $counts moved]]
puts $report [format "%-40s %6d" "cells connected anew" [dict get $counts connected]]
puts $report [format "%-40s %6d" "nets rerouted" [llength $nets]]
puts $report [format "%-40s %6d" "nets with new wires" $rewired]
puts $report ""
puts $report [format "%-28s %10s %10s %10s %10s" "Timing (ps)" "WNS before" "WNS after" "TNS before" "TNS after"]
foreach timing_mode $block(modes) {
    set rows [list "$timing_mode $block(setup_corner) setup"]
    foreach corner $block(hold_corners) { lappend rows "$timing_mode $corner hold" }
    foreach row $rows {
        lassign [dict get $timing_before $row] wns_before tns_before
        lassign [dict get $timing_after $row] wns_after tns_after
        puts $report [format "%-28s %10.1f %10.1f %10.1f %10.1f" $row $wns_before $wns_after $tns_before $tns_after]
    }
}
puts $report ""
foreach limit {slew capacitance fanout} {
    puts $report [format "%-28s %10d %10d" "$limit violations" [dict get $timing_before $limit] [dict get $timing_after $limit]]
}
puts $report ""
puts $report "router violations $violations, antenna violations $antennas"
puts $report "run time $run_time s (netlist update $update_time s)"
puts $report ""
foreach kind {added removed resized moved connected} {
    foreach name [dict get $changes $kind] {
        set entry [expr {$kind eq "removed" ? [dict get $before $name] : [dict get $after $name]}]
        set old [expr {$kind eq "resized" ? " from [lindex [dict get $before $name] 0]" : ""}]
        puts $report "$kind $name [lindex $entry 0]$old"
    }
}
foreach net $nets { puts $report "rerouted [$net getName]" }
close $report
puts "feco-router: report in $stage_dir/reports/functional_eco.txt"
