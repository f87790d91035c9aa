# Tap and end cells, with the rows cut back around the macros by their halo

source $::env(FLOW_DIR)/common/load.tcl

set tap_cell $tech(tap,$block(main_flavour))
tapcell -distance $block(tap_distance) -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $block(halo) -halo_width_y $block(halo)

source $::env(FLOW_DIR)/common/save.tcl
