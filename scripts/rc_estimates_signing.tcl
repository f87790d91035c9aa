# Clock arrival at every register and worst slack of the main mode in the signing run's layout and
# extraction, at one corner

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
set signing $::env(SIGNING_DIR)
set corner $::env(ESTIMATES_CORNER)
set mode [lindex $block(modes) 0]

# The signing run's copies of the kit's libraries where it made them (hold_trace_signing.tcl)
foreach flavour $block(flavours) {
    foreach file $tech(libs,$flavour,$corner) {
        if {[file exists $signing/liberty$file]} { set file $signing/liberty$file }
        read_liberty $file
    }
}
foreach macro $block(macros) {
    if {[info exists block(macro_lib,$macro,$corner)]} {
        read_liberty $block(macro_lib,$macro,$corner)
    } else {
        read_liberty $tech(macro_lib_dir)/$macro.lib
    }
}

read_db $signing/layout/final.odb
read_spef $signing/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $block(sdc,$mode)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $signing/parasitics/$corner.spef

set report [open $::env(ESTIMATES_OUT).slack w]
puts $report "$mode\t$corner\t[format %.2f [worst_slack -max]]\t[format %.2f [worst_slack -min]]"
close $report

# report_arrival prints through the timer's own channel, which only a redirect catches
sta::redirect_file_begin $::env(ESTIMATES_OUT).raw
foreach pin [all_registers -clock_pins] {
    sta::report_line "PIN [get_full_name $pin]"
    report_arrival -digits 3 $pin
}
sta::redirect_file_end
