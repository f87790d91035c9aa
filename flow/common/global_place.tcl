# Global placement, timing driven at the setup corner

source $::env(FLOW_DIR)/common/load.tcl

global_placement -density $block(place_density) -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Flow checks
check_constraints
check_macros $tech(manufacturing_grid)
check_supplies $tech(supply) 0

source $::env(FLOW_DIR)/common/save.tcl
finish_checks $stage_dir
