# Port timing of the block's model at the integrating level, at one corner and mode

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
source handoff/timing.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set macro [lindex $block(macros) 0]
set instance u_$macro

foreach flavour $block(flavours) {
    foreach file $tech(libs,$flavour,$corner) { read_liberty $file }
}
read_liberty $::env(MODEL_LIB)
read_db $::env(TOP_DB)
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $tech(rc_rules)
set parasitics [file rootname $::env(REPORT)].spef
write_spef $parasitics
read_spef $parasitics

# The level's registers stand up to 70 um from the pins that they drive, while the block's budgets
# assume a BUFx4 at each input. Each input pin of the model therefore gets the slew that the block
# saw at its port, so that the model's arcs are read at the block's own conditions.
set slews 0
set source [open $::env(BLOCK_REPORT)]
foreach line [split [read $source] \n] {
    if {[lindex $line 0] ne "slew"} continue
    lassign $line - name min_rise max_rise min_fall max_fall
    set pin [get_pins -quiet $instance/$name]
    if {![llength $pin]} { error "time_top: the model has no pin $name" }
    set_assigned_transition -rise -min $min_rise $pin
    set_assigned_transition -rise -max $max_rise $pin
    set_assigned_transition -fall -min $min_fall $pin
    set_assigned_transition -fall -max $max_fall $pin
    incr slews
}
close $source
if {!$slews} { error "time_top: no input slew in $::env(BLOCK_REPORT)" }

# The level's registers share the root of the clock tree with the model's clock pin, and the
# credit for that common path would loosen each requirement at an input pin by a few ps. The
# block's budgets launch from an ideal clock and get no such credit, so it is turned off here.
set sta_crpr_enabled 0

set report [open $::env(REPORT) w]
puts $report "# corner $corner, $mode mode, $macro as [file tail $::env(MODEL_LIB)] in $block(top)"

# Clock arrival at the block's clock pins
set clock_pins {}
foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] ne "input"} continue
    dict for {clock times} [pin_times report_arrival [get_full_name $pin]] {
        if {[sta::is_clock $pin]} {
            dict set clock_pins $clock $times
            puts $report "clock [get_full_name $pin] $clock early [ps [lindex $times 0]] late [ps [lindex $times 1]]"
        }
    }
}

foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set port [lindex [split $name /] end]
    if {[sta::is_clock $pin]} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
        # Requirement at the pin, counted from the block's clock pin
        dict for {clock times} [pin_times report_required $name] {
            if {![dict exists $clock_pins $clock]} continue
            lassign $times hold_required setup_required
            lassign [dict get $clock_pins $clock] clock_early clock_late
            puts $report "pin $port in $clock setup [ps [expr {$setup_required - $clock_early}]] hold [ps [expr {$hold_required - $clock_late}]]"
        }
        set setup [worst_slack_of [find_timing_paths -to $pin -path_delay max -group_path_count 8 -endpoint_path_count 1]]
        set hold [worst_slack_of [find_timing_paths -to $pin -path_delay min -group_path_count 8 -endpoint_path_count 1]]
        puts $report "slack $port in [ps $setup] [ps $hold]"
    } else {
        # Arrival at the pin, counted from the block's clock pin
        dict for {clock times} [pin_times report_arrival $name] {
            if {![dict exists $clock_pins $clock]} continue
            lassign $times early late
            lassign [dict get $clock_pins $clock] clock_early clock_late
            puts $report "pin $port out $clock setup [ps [expr {$late - $clock_late}]] hold [ps [expr {$early - $clock_early}]]"
        }
        set setup [worst_slack_of [find_timing_paths -through $pin -path_delay max -group_path_count 8 -endpoint_path_count 1]]
        set hold [worst_slack_of [find_timing_paths -through $pin -path_delay min -group_path_count 8 -endpoint_path_count 1]]
        puts $report "slack $port out [ps $setup] [ps $hold]"
    }
}

# Bounds from the level's reset ports into the block, by the clock of the model's setup arc.
# Without clock latency the requirement at the pin is the bound less the arc.
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input" || [is_clock_source $port]} continue
    set worst {}
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 8 -endpoint_path_count 8] {
        if {![$end is_path_delay]} continue
        set key [list [get_full_name [[$end vertex] pin]] [get_name [$end target_clk]]]
        if {![dict exists $worst $key] || [$end slack] < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list [$end slack] [$end required] [$end target_clk_time]]
        }
    }
    dict for {key times} $worst {
        lassign $key pin clock
        lassign $times slack required limit
        puts $report "bound [get_full_name $port] $clock [ps $slack] limit [ps $limit] required [ps $required] at $pin"
    }
}
close $report
