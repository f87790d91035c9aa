# Congestion picture at global route. The layout's router writes no picture, so the open tool
# routes the global-route stage's DEF again (signal layers and layer adjustments of the kit) and
# draws its routing congestion map over the layout (make congestion-picture). The map is the
# open router's, read on the same placement, not the layout router's own figures.

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
read_lef $tech(tech_lef)
foreach flavour $block(flavours) { read_lef $tech(cell_lef,$flavour) }
foreach macro $block(macros) {
    read_lef [expr {[info exists block(macro_lef,$macro)] ? $block(macro_lef,$macro) : "$tech(macro_dir)/$macro.lef"}]
}
read_def $::env(PICTURE_DEF)
set_routing_layers -signal [join $block(signal_layers) -]
global_route -allow_congestion -congestion_report_file $::env(PICTURE).rpt
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} { lappend options -display_option [list Layers/$layer false] }
lappend options -display_option [list {Heat Maps/Routing Congestion} true]
save_image -resolution 0.25 {*}$options $::env(PICTURE)
puts "congestion picture: $::env(PICTURE)"
