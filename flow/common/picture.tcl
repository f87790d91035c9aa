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

# A region (x0 y0 x1 y1 in um) is drawn at a finer scale. Cells to pick out (PICTURE_HIGHLIGHT)
# need the GUI's selection, so that picture runs under -gui and ends the session itself; the
# signal layers are left out so that the cells show.
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    foreach layer {M2 M3 M4 M5 M6 M7 V2 V3 V4 V5 V6 V7} { lappend options -display_option [list Layers/$layer false] }
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    save_image -area $::env(PICTURE_AREA) -resolution 0.08 {*}$options $::env(PICTURE)
} elseif {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    # Under -gui the whole layout is drawn only when given as an area
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }] \
        -resolution 0.25 {*}$options $::env(PICTURE)
} else {
    save_image -resolution 0.25 {*}$options $::env(PICTURE)
}
if {[info exists ::env(PICTURE_HIGHLIGHT)]} { exit }
