# Synthesis for layout, run by gatesyn from the repository root

source $::env(TECH_DIR)/tech.tcl
source $::env(TECH_DIR)/cells.tcl
source $::env(BLOCK_DIR)/setup.tcl
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries: every flavour at the setup corner, the memories last because the first file sets the units
set libraries {}
foreach flavour $block(flavours) { lappend libraries {*}$tech(libs,$flavour,$block(setup_corner)) }
foreach macro $block(macros) { lappend libraries $tech(macro_lib_dir)/$macro.lib }
read_liberty -dont_use $tech(dont_use) $libraries
read_lef -tech $tech(tech_lef)
foreach flavour $block(flavours) { read_lef -library $tech(cell_lef,$flavour) }
source $::env(TECH_DIR)/rc.tcl

# Registers keep their names and polarity for equivalence and the scan swap; flattened names
# take the layout's separator, so that u_win0_even/u_macro is one instance name.
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set includes {}
foreach folder $::env(RTL_INCLUDES) { lappend includes -include $folder }
# A tie bit stays an instance, so that no constant reaches the logic that reads it; the flow links
# its cells into the netlist afterwards
set boxes {}
if {[info exists block(tie_bit_module)]} { lappend boxes -blackbox $block(tie_bit_module) }
read_rtl -top $block(top) {*}$includes {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $block(sdc,func)

# The fast flavour is held to its share of the cells by pricing its leakage above the default (0.04)
set_layout_estimate -figures {leak_price 0.12}

# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages $out/stages
report_results
stat > $out/stat.txt
report_estimate > $out/estimate.txt
write_verilog $out/$block(top).v

# Share of the fast flavour among the cells of the netlist
set netlist [open $out/$block(top).v]
set cells 0
set fast 0
foreach line [split [read $netlist] \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s*\($} $line -> cell]} continue
    foreach flavour $block(flavours) {
        if {![string match *_$tech(suffix,$flavour) $cell]} continue
        incr cells
        if {$flavour eq $block(fast_flavour)} { incr fast }
    }
}
close $netlist
set share [expr {$cells ? double($fast) / $cells : 0}]
set report [open $out/flavours.txt w]
puts $report [format "%s cells %d of %d (%.1f%%), limit %.0f%%" $block(fast_flavour) $fast $cells [expr {100 * $share}] [expr {100 * $block(fast_share_max)}]]
close $report
if {$share > $block(fast_share_max)} { error "synthesis: $block(fast_flavour) share [format %.1f%% [expr {100 * $share}]] over the limit" }
