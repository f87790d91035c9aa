# Layout picture of a step's DEF

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
read_lef $tech(tech_lef)
foreach flavour $block(flavours) { read_lef $tech(cell_lef,$flavour) }
foreach macro $block(macros) {
    read_lef [expr {[info exists block(macro_lef,$macro)] ? $block(macro_lef,$macro) : "$tech(macro_dir)/$macro.lef"}]
}
read_def $::env(PICTURE_DEF)

# Once the cells are placed, the rails, the mesh and the cells' own M1 hide them, so those
# layers are left out; before that the picture shows the grid
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { set placed 1; break }
}
set options {}
if {$placed} {
    foreach layer {M1 M2 V1 M8 M9} { lappend options -display_option [list Layers/$layer false] }
}
save_image -resolution 0.25 {*}$options $::env(PICTURE)
