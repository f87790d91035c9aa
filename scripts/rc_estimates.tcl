# Estimates of a global-route database. ESTIMATES_PART=estimates writes the SPEF, clock arrivals and
# worst slack of the library's layer values and of the kit's extraction rules; ESTIMATES_PART=probes
# writes unit probes that give each net's length per layer and via count per cut layer as the
# estimator reads them.

set part $::env(ESTIMATES_PART)
if {$part eq "estimates"} { set hold_timing 1 }
source $::env(FLOW_DIR)/common/load.tcl
set out $::env(ESTIMATES_DIR)

proc write_arrivals {file} {
    set report [open $file w]
    set pins [all_registers -clock_pins]
    foreach entry $::timing_scenes {
        lassign $entry mode corner scene
        if {$mode ne $::main_mode} continue
        foreach clock [all_clocks] {
            if {[$clock is_virtual]} continue
            foreach pin $pins {
                set found [clock_arrival $pin $scene $clock]
                if {[llength $found]} { puts $report "$corner\t[get_name $clock]\t[get_full_name $pin]\t[join $found \t]" }
            }
        }
    }
    close $report
}

proc write_slack {file} {
    set report [open $file w]
    foreach entry $::timing_scenes {
        lassign $entry mode corner scene
        puts $report "$mode\t$corner\t[format %.2f [worst_slack -max -scene $scene]]\t[format %.2f [worst_slack -min -scene $scene]]"
    }
    close $report
}

if {$part eq "estimates"} {
    source $::env(FLOW_DIR)/common/scan.tcl
    source $::env(FLOW_DIR)/common/reports.tcl
    source $::env(FLOW_DIR)/common/clock_tree.tcl
    source $::env(BLOCK_DIR)/clock.tcl
    source $::env(FLOW_DIR)/common/propagate.tcl

    # The library's layer values, as the step took them
    estimate_parasitics -global_routing -spef_file $out/layers.spef
    write_arrivals $out/layers.arrivals
    write_slack $out/layers.slack
    estimate_parasitics -placement -spef_file $out/layers_placement.spef
    write_arrivals $out/layers_placement.arrivals
    write_slack $out/layers_placement.slack

    # The kit's rules, from the routes and from the placement
    source $::env(ESTIMATE_RULES_HOOK)
    estimate_parasitics -global_routing -spef_file $out/rules.spef
    write_arrivals $out/rules.arrivals
    write_slack $out/rules.slack
    estimate_parasitics -placement -spef_file $out/rules_placement.spef
    write_arrivals $out/rules_placement.arrivals
    write_slack $out/rules_placement.slack
    exit
}

# Unit probes: 1 fF and 1 kohm per um on one routing layer, or 1 kohm on one cut layer, and nothing
# elsewhere, so that each net's total is its length on that layer or its via count there
set routing_layers {}
set cut_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers $name }
    if {[$layer getType] eq "CUT" && [regexp {^V[0-9]+$} $name]} { lappend cut_layers $name }
}
lassign $block(signal_layers) lowest highest
set signal [lrange $routing_layers [lsearch $routing_layers $lowest] [lsearch $routing_layers $highest]]
if {[llength $signal] < 2} { error "estimates: no signal layers from $lowest to $highest" }
foreach probe [concat $signal $cut_layers] {
    foreach layer $routing_layers {
        set value [expr {$layer eq $probe ? 1.0 : 0.0}]
        set_layer_rc -layer $layer -capacitance $value -resistance $value
    }
    foreach cut $cut_layers { set_layer_rc -via $cut -resistance [expr {$cut eq $probe ? 1.0 : 0.0}] }
    set_wire_rc -signal -capacitance 0 -resistance 0
    set_wire_rc -clock -capacitance 0 -resistance 0
    estimate_parasitics -global_routing -spef_file $out/probe_$probe.spef
}
