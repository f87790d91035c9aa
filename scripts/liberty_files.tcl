# Liberty files of every flavour at the setup corner, then the memories', one a line (run in tclsh)

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl

foreach flavour $block(flavours) {
    foreach file $tech(libs,$flavour,$block(setup_corner)) { puts $file }
}
foreach macro $block(macros) { puts $tech(macro_lib_dir)/$macro.lib }
