# GDS step: inputs from the kit's set-up and the block's settings, then the merge in KLayout

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
set stage_dir $::env(STAGE_DIR)

set lefs [list $tech(tech_lef)]
foreach flavour $block(flavours) { lappend lefs $tech(cell_lef,$flavour) }
foreach macro $block(macros) { lappend lefs $tech(macro_dir)/$macro.lef }
set cells [lsort [glob $tech(platform)/gds/*.gds]]
set klayout_tech [lindex [lsort [glob $tech(platform)/KLayout/*.lyt]] 0]
set layer_properties [lindex [lsort [glob $tech(platform)/KLayout/*.lyp]] 0]

# The kit ships no layout for the memories, so they stay empty cells (black boxes)
set empty [join $block(macros) |]

exec $::env(PYTHON) $::env(FLOW_DIR)/common/gds.py --def $::env(ROUTED_DEF) --top $block(top) \
    --tech $klayout_tech --lef {*}$lefs --cells {*}$cells --allow-empty $empty \
    --out $stage_dir/$block(top).gds --picture $stage_dir/$block(top).png \
    --layer-properties $layer_properties >@ stdout 2>@ stderr
