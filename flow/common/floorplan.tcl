# Floorplan step: outline, macros, pins and regions from the block's own script

source $::env(FLOW_DIR)/common/load.tcl
source $::env(BLOCK_DIR)/floorplan.tcl
source $::env(FLOW_DIR)/common/save.tcl
