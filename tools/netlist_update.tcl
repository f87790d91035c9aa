# The router's own update of a routed design to a new netlist, for scripts/feco_router.tcl.
# NETLIST_UPDATE=cells calls update_netlist, which leaves the new cells unplaced near their pins;
# NETLIST_UPDATE=layout calls update_layout, which places, repairs and globally routes them.

if {$::env(NETLIST_UPDATE) eq "cells"} {
    set netlist_update(result) [update_netlist -top $block(top) $::env(NETLIST)]
} else {
    set netlist_update(result) [update_layout -top $block(top) $::env(NETLIST)]
}
