# Pin map of a block from its settings: edge, layer and place in the edge's order of every pin

source $::env(FLOW_DIR)/common/ports.tcl
source $::env(BLOCK_DIR)/setup.tcl
foreach edge {south north west east} {
    set layer [expr {$edge in {south north} ? $block(pin_layer,south_north) : $block(pin_layer,west_east)}]
    set index 0
    foreach group $block(pins,$edge) {
        foreach name [pin_names $group] { puts "pin $name $edge $layer [incr index]" }
    }
}
puts "supply [lindex $block(supply_layers) end]"
puts "blocked M1 [lindex $block(signal_layers) end]"
