# Hold paths of the traced endpoints as the signing run times them: the sign-off layout and its FF
# extraction, one mode per session

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
set mode $::env(TRACE_MODE)
set signing $::env(SIGNING_DIR)

# Libraries at FF. The signing run times with its own copies of the kit's sequential libraries,
# whose clock gates lose their when conditions, and without them no scan_shift path reaches the
# scan inputs behind a clock gate. A kit file that the signing run copied is read from its copy.
foreach flavour $block(flavours) {
    foreach file $tech(libs,$flavour,FF) {
        if {[file exists $signing/liberty$file]} { set file $signing/liberty$file }
        read_liberty $file
    }
}
foreach macro $block(macros) {
    if {[info exists block(macro_lib,$macro,FF)]} {
        read_liberty $block(macro_lib,$macro,FF)
    } else {
        read_liberty $tech(macro_lib_dir)/$macro.lib
    }
}

# Layout and extraction. The port budgets of the SDC count from the register nearest the mean clock
# arrival, so the clocks are taken as built and the SPEF is read before the constraints, and again
# after the clocks are propagated.
read_db $signing/layout/final.odb
read_spef $signing/parasitics/FF.spef
set ::clock_tree_built 1
read_sdc $block(sdc,$mode)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $signing/parasitics/FF.spef

set report [open $::env(TRACE_OUT) w]
set path_file $::env(TRACE_OUT).path
puts $report "WORST $mode FF [format %.4f [worst_slack -min]]"

# One path per endpoint of this mode
set endpoints [open $::env(TRACE_ENDPOINTS)]
foreach line [split [string trim [read $endpoints]] \n] {
    lassign [split $line \t] endpoint_mode slack start end
    if {$endpoint_mode ne $mode} continue
    set from [get_ports -quiet $start]
    if {![llength $from]} { set from [get_cells [file dirname $start]] }
    report_checks -path_delay min -from $from -to [get_pins $end] -format full_clock_expanded -digits 4 > $path_file
    set path [open $path_file]
    puts $report "PATH $mode $start $end"
    puts $report [read $path]
    close $path
}
close $endpoints
close $report
file delete $path_file
