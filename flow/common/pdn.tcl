# Supply grid

source $::env(FLOW_DIR)/common/load.tcl

lassign $tech(supply) power ground
add_global_connection -net $power -pin_pattern "^${power}$" -power
add_global_connection -net $ground -pin_pattern "^${ground}$" -ground
global_connect
set_voltage_domain -name Core -power $power -ground $ground

# Rails and the top straps, whose shapes are the block's supply pins. The M8 straps come in a
# second pass, because the grid builder takes a rail under a parallel strap layer for an
# unconnected channel and stops.
lassign $block(supply_layers) lower_mesh upper_mesh
define_pdn_grid -name core -voltage_domains Core -pins $upper_mesh
add_pdn_stripe -grid core -layer M1 -width $block(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $block(rail_width) -followpins
set strap $block(strap,$upper_mesh)
add_pdn_stripe -grid core -layer $upper_mesh -width [dict get $strap width] -pitch [dict get $strap pitch] \
    -offset [expr {[dict get $strap pitch] / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Vias above M6 get a wider cut pitch, because the generated arrays break the cut spacing rules
# there. Six columns keep the M7 landing pads under the 640 nm width limit of M7.
add_pdn_connect -grid core -layers "M2 $upper_mesh" -cut_pitch 0.114 -max_columns 6

# Memories: local straps across their M4 supply pins, up to the top straps. A block with no
# such straps (one whose macros bring their supply pins on the top layer) has no macro grid.
if {[info exists block(strap,M5)] && [info exists block(strap,M6)]} {
    define_pdn_grid -name memories -macro -cells [join $block(macros) |] -voltage_domains Core -halo $block(halo)
    foreach layer {M5 M6} {
        set strap $block(strap,$layer)
        add_pdn_stripe -grid memories -layer $layer -width [dict get $strap width] -pitch [dict get $strap pitch] \
            -offset [expr {[dict get $strap pitch] / 4}]
    }
    add_pdn_connect -grid memories -layers {M4 M5}
    add_pdn_connect -grid memories -layers {M5 M6} -cut_pitch 0.078
    # The wide M6 straps take a wide-cut via rule, whose cuts need a pitch of 0.34 across the strap
    # to keep 45 nm of V6 spacing. At that pitch two columns keep the M7 pads under 640 nm.
    add_pdn_connect -grid memories -layers "M6 $upper_mesh" -cut_pitch {0.34 0.114} -max_columns 2
}
pdngen

# Lower mesh across the top straps
pdngen -reset
define_pdn_grid -name mesh -voltage_domains Core -pins $upper_mesh
set strap $block(strap,$lower_mesh)
add_pdn_stripe -grid mesh -layer $lower_mesh -width [dict get $strap width] -pitch [dict get $strap pitch] \
    -offset [expr {[dict get $strap pitch] / 4}] -extend_to_boundary
set strap $block(strap,$upper_mesh)
add_pdn_stripe -grid mesh -layer $upper_mesh -width [dict get $strap width] -pitch [dict get $strap pitch] \
    -offset [expr {[dict get $strap pitch] / 4}] -extend_to_boundary
add_pdn_connect -grid mesh -layers "$lower_mesh $upper_mesh" -cut_pitch 0.114
pdngen

# Hard macros with their supply pins on the top strap layer: the grid stops short of each macro,
# so every such pin is joined to the level's straps in line with it, at both ends
set design [ord::get_db_block]
set layer [[$design getTech] findLayer $upper_mesh]
foreach inst [$design getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] origin_x origin_y
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set straps {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $layer} { lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] }
            }
        }
        set patches {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $layer} continue
                if {[$inst getOrient] ne "R0"} { error "pdn: [$inst getName] stands [$inst getOrient]; its supply pins are joined at R0 only" }
                set x0 [expr {$origin_x + [$box xMin]}]
                set x1 [expr {$origin_x + [$box xMax]}]
                set y0 [expr {$origin_y + [$box yMin]}]
                set y1 [expr {$origin_y + [$box yMax]}]
                foreach strap $straps {
                    lassign $strap sx0 sy0 sx1 sy1
                    if {$sx0 != $x0 || $sx1 != $x1} continue
                    if {$sy1 < $y0} { lappend patches [list $x0 $sy1 $x1 $y0] }
                    if {$sy0 > $y1} { lappend patches [list $x0 $y1 $x1 $sy0] }
                }
            }
        }
        if {![llength $patches]} continue
        set swire [odb::dbSWire_create $net ROUTED]
        foreach patch $patches { odb::dbSBox_create $swire $layer {*}$patch STRIPE }
        puts "pdn: [llength $patches] $upper_mesh patches join [$inst getName]/[[$iterm getMTerm] getName] to the grid"
    }
}

# Flow checks
check_macros $tech(manufacturing_grid)
check_supplies $tech(supply)

source $::env(FLOW_DIR)/common/save.tcl
finish_checks $stage_dir
