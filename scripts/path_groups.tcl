# Worst setup paths at the setup corner, one per endpoint, as a layout step or the signing run times them

if {$::env(PATHS_SOURCE) eq "signing"} {
    source $::env(TECH_DIR)/tech.tcl
    source $::env(BLOCK_DIR)/setup.tcl
    set signing $::env(SIGNING_DIR)
    set setup_corner $block(setup_corner)

    # Libraries at the setup corner, a kit file from the signing run's copy where it made one
    foreach flavour $block(flavours) {
        foreach file $tech(libs,$flavour,$setup_corner) {
            if {[file exists $signing/liberty$file]} { set file $signing/liberty$file }
            read_liberty $file
        }
    }
    foreach macro $block(macros) {
        if {[info exists block(macro_lib,$macro,$setup_corner)]} {
            read_liberty $block(macro_lib,$macro,$setup_corner)
        } else {
            read_liberty $tech(macro_lib_dir)/$macro.lib
        }
    }

    # The port budgets count from the clock tree's arrivals, so the SPEF is read before the
    # constraints and again after the clocks are propagated
    read_db $signing/layout/final.odb
    read_spef $signing/parasitics/$setup_corner.spef
    set ::clock_tree_built 1
    read_sdc $block(sdc,func)
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef $signing/parasitics/$setup_corner.spef
    set scene_option {}
    set worst [worst_slack -max]
    set label "signing $signing"
} else {
    set stage [file tail [file dirname $::env(INPUT_DB)]]
    set propagated [expr {$stage ni {6_global_place 7_stitch 8_place}}]
    if {$propagated} { set hold_timing 1 }
    source $::env(FLOW_DIR)/common/load.tcl
    source $::env(FLOW_DIR)/common/scan.tcl
    set setup_corner $block(setup_corner)

    # Parasitics of the step: the placement estimate, with the clock tree's wire and propagated
    # clocks after the tree, and the routes saved in the database after global route
    if {!$propagated} {
        estimate_parasitics -placement
        set scene_option {}
        set worst [worst_slack -max]
    } else {
        source $::env(FLOW_DIR)/common/reports.tcl
        source $::env(FLOW_DIR)/common/clock_tree.tcl
        source $::env(BLOCK_DIR)/clock.tcl
        source $::env(FLOW_DIR)/common/propagate.tcl
        if {$stage eq "10_groute"} {
            estimate_parasitics -global_routing
        } elseif {$stage ne "9_cts"} {
            error "path groups: no parasitics estimate for stage $stage"
        }
        set scene_option [list -corner $setup_corner]
        set worst [worst_slack -max -scene $setup_corner]
    }
    set label "stage $stage"
}

set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 100}]

# Worst endpoints over all path groups. An endpoint can end a path in more than one group (a
# register behind a max delay), so more paths are fetched than asked and each endpoint is kept once.
set ends [find_timing_paths -path_delay max {*}$scene_option -group_path_count [expr {2 * $count}] \
    -endpoint_path_count 1 -sort_by_slack]
set chosen {}
set seen [dict create]
foreach end $ends {
    set name [get_full_name [$end pin]]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend chosen [list $name [$end pin]]
    if {[llength $chosen] == $count} break
}

# A report into a string. The plain shell's sta::with_output_to_variable runs its body out of the
# caller's scope and drops its errors, so a failed report would come back empty.
proc report_text {args} {
    sta::redirect_string_begin
    set failed [catch {{*}$args} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

set report [open $::env(PATHS_OUT) w]
puts $report "SOURCE $label"
puts $report "CORNER $setup_corner mode func"
puts $report "REQUESTED $count"
puts $report "WORST [format %.2f $worst]"
set index 0
foreach entry $chosen {
    lassign $entry name pin
    incr index
    set text [report_text report_checks -path_delay max {*}$scene_option -to $pin -group_path_count 1 -sort_by_slack \
        -format full -fields {input_pins nets fanout} -digits 2]

    # The endpoint's worst path comes first, ahead of those of its other path groups
    set second [string first "\nStartpoint:" $text [string first "Startpoint:" $text]]
    if {$second > 0} { set text [string range $text 0 $second] }
    puts $report "PATH $index $name"
    puts $report [string trim $text]
}
puts $report "END $index"

# Worst path of each group over every endpoint, one per path group, for the groups that the worst
# endpoints leave out
proc probe {report name from to} {
    global scene_option
    set options {}
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]} { lappend options -to $to }
    set text [report_text report_checks -path_delay max {*}$scene_option {*}$options -format full \
        -fields {input_pins nets fanout} -digits 2]
    puts $report "PROBE $name"
    puts $report [string trim $text]
}

set loop_registers [get_cells u_cost/cost_latest*]
set tree_registers [get_cells {u_cost/level*.stage.held* u_cost/merge_key3* u_cost/best_cost* u_cost/best_second* u_cost/best_length*}]
set search_registers [get_cells u_search/*]
set macros [get_cells u_*/u_macro]
# Clock gates: sequential cells without a data pin, such as the integrated clock gates
set gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm $tech(pin,data)] ne "NULL"} continue
    if {[$inst findITerm $tech(pin,clock)] eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne $tech(pin,clock) && [$iterm getNet] ne "NULL"} {
            lappend gate_enables [get_pins "[$inst getName]/[$mterm getName]"]
        }
    }
}
probe $report loop {} $loop_registers
probe $report tree {} $tree_registers
probe $report window $search_registers $search_registers
probe $report "ports from" [all_inputs -no_clocks] {}
probe $report "ports to" {} [all_outputs]
probe $report "memories from" $macros {}
probe $report "memories to" {} $macros
probe $report "gates" {} $gate_enables
puts $report "END probes"
close $report
puts "path groups: $index of $count endpoints written to $::env(PATHS_OUT)"
