# Netlist of a placed DEF, without taps, fillers and decaps (run in openroad)

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl

read_lef $tech(tech_lef)
foreach flavour $block(flavours) { read_lef $tech(cell_lef,$flavour) }
foreach macro $block(macros) { read_lef $tech(macro_dir)/$macro.lef }
read_def $::env(NETLIST_DEF)

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances, masters left out: $physical"
