# Setup and hold through each net that a spare ECO created, as the signing run times them: the
# sign-off layout and its extraction at one corner a session (run in openroad)

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
set corner $::env(ECO_CORNER)
set signing $::env(SIGNING_DIR)

foreach flavour $block(flavours) {
    foreach file $tech(libs,$flavour,$corner) {
        if {[file exists $signing/liberty$file]} { set file $signing/liberty$file }
        read_liberty $file
    }
}
foreach macro $block(macros) { read_liberty $tech(macro_lib_dir)/$macro.lib }

# The port budgets count from the clock tree's arrivals, so the SPEF is read before the
# constraints and again after the clocks are propagated
read_db $signing/layout/final.odb
read_spef $signing/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $block(sdc,func)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $signing/parasitics/$corner.spef

source $::env(SPARE_ECO_PLAN)
set nets {}
foreach gate $spare_eco_gates {
    foreach {pin net} [lindex $gate 2] {
        if {[string match $::env(ECO_NET_PATTERN) $net] && $net ni $nets} { lappend nets $net }
    }
}
if {![llength $nets]} { error "eco-paths: the plan names no net matching $::env(ECO_NET_PATTERN)" }

set report [open $::env(ECO_OUT) w]
set path_file $::env(ECO_OUT).path
foreach net $nets {
    if {![llength [get_nets -quiet $net]]} { error "eco-paths: no net $net in the signing layout" }
    foreach {kind delay} {setup max hold min} {
        report_checks -path_delay $delay -through [get_nets $net] -format full_clock_expanded -digits 4 > $path_file
        set file [open $path_file]
        set text [read $file]
        close $file
        if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { error "eco-paths: no $kind path through $net" }
        regexp {Startpoint: (\S+)} $text -> start
        regexp {Endpoint: (\S+)} $text -> end
        puts $report [format "%-22s %-3s %-5s %9.1f ps  %s -> %s" $net $corner $kind $slack $start $end]
        puts $report $text
    }
}
close $report
file delete $path_file
