# Timing and cell count reports of the steps after placement

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Setup and hold of every scene, and the cells by kind
proc report_timing_summary {file setup_margin hold_margin} {
    global block timing_scenes
    set report [open $file w]
    puts $report "setup margin $setup_margin ps, hold margin $hold_margin ps"
    foreach entry $timing_scenes {
        lassign $entry mode corner scene
        puts $report [format "%-10s %-3s setup %8.1f ps (TNS %8.1f), hold %6.1f ps (TNS %7.1f)" $mode $corner \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_SPACER"} {
            set kind fill
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {[drives_clock $inst]} {
            set kind "clock cells"
        } elseif {[$master isSequential]} {
            set kind registers
        } else {
            set kind logic
        }
        dict incr counts $kind
    }
    dict for {kind count} $counts { puts $report [format "%-12s %6d" $kind $count] }
    close $report
}

# Worst setup paths at the setup corner and worst hold paths of every scene
proc report_paths {setup_file hold_file} {
    global block timing_scenes main_mode
    sta::with_output_to_variable text {
        report_checks -path_delay max -corner $block(setup_corner) -group_path_count 5 -format full_clock_expanded
    }
    set report [open $setup_file w]
    puts $report $text
    close $report
    set report [open $hold_file w]
    foreach entry $timing_scenes {
        set scene [lindex $entry 2]
        sta::with_output_to_variable text {
            report_checks -path_delay min -corner $scene -group_path_count 3 -format full_clock_expanded
        }
        puts $report "Scene $scene\n$text"
    }
    close $report
}
