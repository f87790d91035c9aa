# Port timing of the routed block in one mode at one corner, with its own constraints and SPEF

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
source handoff/timing.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

foreach flavour $block(flavours) {
    foreach file $tech(libs,$flavour,$corner) { read_liberty $file }
}
foreach macro $block(macros) { read_liberty $tech(macro_lib_dir)/$macro.lib }
read_db $::env(BLOCK_DB)
set ::clock_tree_built 1
read_sdc $block(sdc,$mode)
read_spef $::env(BLOCK_SPEF)

set report [open $::env(REPORT) w]
puts $report "# corner $corner, $mode mode, block $block(top) with its own constraints"

# Clock ports: the driving cell's delay, which the block's budgets count and the model leaves out.
# It is read off the worst path to an output, whose launch takes the late delay and whose
# capture takes the early one.
foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    sta::with_output_to_variable text {
        report_checks -from $clock -to [all_outputs] -path_delay max -format full_clock_expanded
    }
    set times [regexp -all -inline -line "^\\s*(\\S+)\\s+\\S+ \\^ [string map {[ \\[ ] \\]} $source] \\(in\\)" $text]
    if {[llength $times] != 4} { error "time_block: no driving cell delay of $source in the worst output path" }
    puts $report "clock $source [get_name $clock] early [format %.2f [lindex $times 3]] late [format %.2f [lindex $times 1]]"
}

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set port [get_ports $name]
    if {[is_clock_source $port]} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        # Arrival at the port: the budget from the mean clock arrival, and the driving cell.
        # report_arrival leaves the driving cell's delay out, so the arrival is read off the first
        # point of the paths from the port instead.
        set setup [worst_slack_of [find_timing_paths -from $port -path_delay max -group_path_count 8 -endpoint_path_count 1]]
        set hold [worst_slack_of [find_timing_paths -from $port -path_delay min -group_path_count 8 -endpoint_path_count 1]]
        set clocks [dict keys [pin_times report_arrival $name]]
        if {[llength $clocks] > 1} { error "time_block: $name is launched by more than one clock" }
        foreach clock $clocks {
            puts $report "port $name in $clock setup [ps [port_arrival $port max]] hold [ps [port_arrival $port min]]"
        }
        puts $report "slack $name in [ps $setup] [ps $hold]"
        puts $report [format "slew %s %.3f %.3f %.3f %.3f" $name [get_property $port slew_min_rise] \
            [get_property $port slew_max_rise] [get_property $port slew_min_fall] [get_property $port slew_max_fall]]

        # Reset bounds: each synchronizer's slack, the driving cell's delay at the port and the
        # early clock latency of the synchronizer, which the model takes off its setup arc
        foreach end [find_timing_paths -from $port -path_delay max -group_path_count 8 -endpoint_path_count 1] {
            if {![$end is_path_delay]} continue
            set endpoint [get_full_name [[$end vertex] pin]]
            set flop [get_name [get_cells -of_objects [get_pins $endpoint]]]
            set clock_pin [get_pins -quiet $flop/$tech(pin,clock)]
            if {![llength $clock_pin]} continue
            set drive [expr {[get_property [lindex [get_property $end points] 0] arrival] * 1e-12}]
            set internal [expr {[$end data_arrival_time] - $drive + [$end margin]}]
            dict for {clock times} [pin_times report_arrival [get_full_name $clock_pin]] {
                puts $report "bound $name $clock [ps [$end slack]] limit [ps [$end target_clk_time]] drive [ps $drive]\
                    internal [ps $internal] latency [ps [lindex $times 0]] at $flop"
            }
        }
    } else {
        set setup [worst_slack_of [find_timing_paths -to $port -path_delay max -group_path_count 8 -endpoint_path_count 1]]
        set hold [worst_slack_of [find_timing_paths -to $port -path_delay min -group_path_count 8 -endpoint_path_count 1]]
        dict for {clock times} [pin_times report_required $name] {
            lassign $times hold_required setup_required
            puts $report "port $name out $clock setup [ps $setup_required] hold [ps $hold_required]"
        }
        puts $report "slack $name out [ps $setup] [ps $hold]"
    }
}
close $report
