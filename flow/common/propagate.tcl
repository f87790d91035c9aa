# Steps behind the clock tree: propagated clocks, every mode of the block at every corner of the
# step, and the port budgets read again against the tree

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $block(clock_layer)
estimate_parasitics -placement
set ::clock_tree_built 1

# The main mode takes over the corners' scenes (named by corner), dropping the constraints read so
# far, and each other mode gets scenes of its own (mode_corner). Each SDC is read once its scenes
# have parasitics, since its port budgets follow the tree's arrivals.
set main_mode [lindex $block(modes) 0]
set_mode $main_mode
set timing_scenes {}
foreach corner $corners { lappend timing_scenes [list $main_mode $corner $corner] }
foreach mode [lrange $block(modes) 1 end] {
    set_mode $mode
    foreach corner $corners {
        set libraries {}
        foreach flavour $block(flavours) { lappend libraries {*}$tech(libs,$flavour,$corner) }
        foreach macro $block(macros) { lappend libraries [macro_liberty $macro $corner] }
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
        lappend timing_scenes [list $mode $corner ${mode}_$corner]
    }
}
estimate_parasitics -placement
foreach mode [lrange $block(modes) 1 end] {
    set_mode $mode
    read_constraints $block(sdc,$mode)
    set_propagated_clock [all_clocks]
}
set_mode $main_mode
read_constraints $block(sdc,$main_mode)
set_propagated_clock [all_clocks]
