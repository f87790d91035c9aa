# Common start of every layout step: kit, block settings, libraries, design and constraints

set_thread_count $::env(THREADS)
source $::env(TECH_DIR)/tech.tcl
source $::env(TECH_DIR)/cells.tcl
source $::env(TECH_DIR)/margins.tcl
source $::env(BLOCK_DIR)/setup.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

# Macro views: the kit's, unless the block names its own (a hardened block's abstract and models)
proc macro_liberty {macro corner} {
    global block tech
    if {[info exists block(macro_lib,$macro,$corner)]} { return $block(macro_lib,$macro,$corner) }
    return $tech(macro_lib_dir)/$macro.lib
}
proc macro_lef {macro} {
    global block tech
    if {[info exists block(macro_lef,$macro)]} { return $block(macro_lef,$macro) }
    return $tech(macro_dir)/$macro.lef
}

# Libraries at the setup corner; steps that repair hold (hold_timing) add the hold corners
set corners [list $block(setup_corner)]
if {[info exists hold_timing] && $hold_timing} {
    foreach corner $block(hold_corners) { if {$corner ni $corners} { lappend corners $corner } }
}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavour $block(flavours) {
        foreach file $tech(libs,$flavour,$corner) { read_liberty {*}$scope $file }
    }
    foreach macro $block(macros) { read_liberty {*}$scope [macro_liberty $macro $corner] }
}

# Design
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $tech(tech_lef)
    foreach flavour $block(flavours) { read_lef $tech(cell_lef,$flavour) }
    foreach macro $block(macros) { read_lef [macro_lef $macro] }
    read_verilog $::env(NETLIST)
    link_design $block(top)
}

source $::env(FLOW_DIR)/common/checks.tcl
read_constraints $block(sdc,func)
source $::env(TECH_DIR)/rc.tcl
set_dont_use $tech(dont_use)
foreach flavour $block(flavours) {
    if {$flavour ni $block(buffer_flavours)} { set_dont_use [concat $tech(buffers,$flavour) $tech(inverters,$flavour)] }
}
set design [ord::get_db_block]
if {[llength [$design getTrackGrids]]} { set_routing_layers -signal [join $block(signal_layers) -] }
