# Hold paths of the traced endpoints as a layout step timed them at its end, on the step's database

set hold_timing 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(FLOW_DIR)/common/propagate.tcl

# Parasitics of the step: the placement estimate with the clock wire on the block's clock layer
# after the clock tree, and after global route the routes saved in the database, which the step
# timed at its end. TRACE_ROUTES=fresh routes the design again instead.
set stage $::env(TRACE_STAGE)
if {$stage eq "10_groute"} {
    if {$::env(TRACE_ROUTES) eq "fresh"} { global_route }
    estimate_parasitics -global_routing
} elseif {$stage eq "9_cts"} {
    estimate_parasitics -placement
} else {
    error "hold trace: no parasitics estimate for stage $stage"
}

set report [open $::env(TRACE_OUT) w]
set path_file $::env(TRACE_OUT).path
foreach entry $timing_scenes {
    lassign $entry mode corner scene
    puts $report "WORST $mode $corner [format %.4f [worst_slack -min -scene $scene]]"
}

# One path per endpoint, in the scene of its mode at FF
set endpoints [open $::env(TRACE_ENDPOINTS)]
foreach line [split [string trim [read $endpoints]] \n] {
    lassign [split $line \t] mode slack start end
    set scene [expr {$mode eq $main_mode ? "FF" : "${mode}_FF"}]
    set from [get_ports -quiet $start]
    if {![llength $from]} { set from [get_cells [file dirname $start]] }
    report_checks -path_delay min -corner $scene -from $from -to [get_pins $end] -format full_clock_expanded -digits 4 > $path_file
    set path [open $path_file]
    puts $report "PATH $mode $start $end"
    puts $report [read $path]
    close $path
}
close $endpoints
close $report
file delete $path_file

# Clock arrival at every register of each clock at FF, from the constraints' own helper
set sinks [open $::env(TRACE_OUT).sinks w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {scene pins} [::clock_arrival::sinks $name] {
        if {$scene ne "FF"} continue
        dict for {pin time} $pins { puts $sinks "$name\t[get_full_name $pin]\t$time" }
    }
}
close $sinks
