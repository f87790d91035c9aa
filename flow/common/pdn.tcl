# Supply grid

source $::env(FLOW_DIR)/common/load.tcl

lassign $tech(supply) power ground
add_global_connection -net $power -pin_pattern "^${power}$" -power
add_global_connection -net $ground -pin_pattern "^${ground}$" -ground
global_connect
set_voltage_domain -name Core -power $power -ground $ground

# Rails and the mesh, whose top straps are the block's supply pins. The rails rise to the top
# straps through stacked vias. A strap layer that runs along the rows is placed midway between two
# rails: over a rail of the other net a strap blocks that rail's stacks, and over one of its own net
# the grid builder takes the rail for an unconnected channel and stops. Rails and mesh are one grid,
# because a strap added in a later pass finds its vias blocked by the stacks already there and is
# dropped.
lassign $block(supply_layers) lower_mesh upper_mesh
set tech_db [$design getTech]
set dbu [$tech_db getDbUnitsPerMicron]
define_pdn_grid -name core -voltage_domains Core -pins $upper_mesh
add_pdn_stripe -grid core -layer M1 -width $block(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $block(rail_width) -followpins
foreach layer $block(supply_layers) {
    set strap $block(strap,$layer)
    set offset [expr {[dict get $strap pitch] / 4}]
    set tech_layer [$tech_db findLayer $layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set offset [expr {(round($offset / $tech(row_height)) + 0.5) * $tech(row_height)}]

        # The grid builder does not hold these straps apart from the stacks' landings, which are at
        # least a minimum-width wire on each rail, so the width is checked here
        set widest [expr {$tech(row_height) - ([$tech_layer getWidth] + 2 * [$tech_layer getSpacing]) / double($dbu)}]
        if {[dict get $strap width] > $widest + 1e-6} {
            flow_fail [format "%s straps of %.3f um are wider than the %.3f um between two rails' landings" $layer [dict get $strap width] $widest]
        }
    }
    dict set strap offset $offset
    set mesh($layer) $strap
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -pitch [dict get $strap pitch] \
        -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
# Vias above M6 get a wider cut pitch, because the generated arrays break the cut spacing rules
# there. Six columns keep the M7 landing pads under the 640 nm width limit of M7.
add_pdn_connect -grid core -layers "M2 $upper_mesh" -cut_pitch 0.114 -max_columns 6
add_pdn_connect -grid core -layers "$lower_mesh $upper_mesh" -cut_pitch 0.114
pdngen

# Memories: local straps across their M4 supply pins, up to the top straps. They join the finished
# mesh in a second pass, so that a stack which would come too close to a mesh strap is left out
# instead of the strap being cut. A block with no such straps (one whose macros bring their supply
# pins on the top layer) has no macro grid.
if {[info exists block(strap,M5)] && [info exists block(strap,M6)]} {
    pdngen -reset
    define_pdn_grid -name core -existing
    # A block may set the M6 straps of each memory midway between the mesh's M8 lines
    # (block(memory_m6_between_m8)), so that no stack to the top straps comes near an M8 strap and is
    # left out. Each memory then gets a grid of its own, with the offset taken from its place.
    set grids {}
    if {[info exists block(memory_m6_between_m8)] && $block(memory_m6_between_m8)} {
        set m8_lines [expr {[dict get $mesh(M8) pitch] / 2.0}]
        set m6_lines [expr {[dict get $block(strap,M6) pitch] / 2.0}]
        if {abs($m8_lines / $m6_lines - round($m8_lines / $m6_lines)) > 1e-6} {
            flow_fail "memory M6 straps every $m6_lines um do not divide the M8 lines every $m8_lines um"
        }
        set core [$design getCoreArea]
        set phase [expr {[$core yMin] / double($dbu) + [dict get $mesh(M8) offset] + $m6_lines / 2}]
        foreach inst [$design getInsts] {
            if {[[$inst getMaster] getName] ni $block(macros)} continue
            set name memory_[llength $grids]
            set origin [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
            set offset [expr {fmod($phase - $origin, $m6_lines)}]
            if {$offset < 0} { set offset [expr {$offset + $m6_lines}] }
            # The grid builder reads the name as a list once more, so its escaped separator is doubled
            define_pdn_grid -name $name -macro -instances [list [string map {\\ \\\\} [$inst getName]]] \
                -voltage_domains Core -halo $block(halo)
            lappend grids [list $name $offset]
        }
    } else {
        define_pdn_grid -name memories -macro -cells [join $block(macros) |] -voltage_domains Core -halo $block(halo)
        lappend grids [list memories [expr {[dict get $block(strap,M6) pitch] / 4}]]
    }
    foreach entry $grids {
        lassign $entry grid m6_offset
        set strap $block(strap,M5)
        add_pdn_stripe -grid $grid -layer M5 -width [dict get $strap width] -pitch [dict get $strap pitch] \
            -offset [expr {[dict get $strap pitch] / 4}]
        set strap $block(strap,M6)
        add_pdn_stripe -grid $grid -layer M6 -width [dict get $strap width] -pitch [dict get $strap pitch] -offset $m6_offset
        add_pdn_connect -grid $grid -layers {M4 M5}
        add_pdn_connect -grid $grid -layers {M5 M6} -cut_pitch 0.078
        # The wide M6 straps take a wide-cut via rule, whose cuts need a pitch of 0.34 across the strap
        # to keep 45 nm of V6 spacing. At that pitch two columns keep the M7 pads under 640 nm.
        add_pdn_connect -grid $grid -layers "M6 $upper_mesh" -cut_pitch {0.34 0.114} -max_columns 2
    }
    pdngen
}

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

# Stacks from each memory's M6 straps up to the top straps, by net
set report [open $stage_dir/reports/memory_stacks.txt w]
puts $report "memory net m6_straps stacks"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$design getInsts]] {
    if {[[$inst getMaster] getName] ni $block(macros)} continue
    set box [$inst getBBox]
    foreach net [list $ground $power] {
        set straps 0
        set stacks 0
        foreach swire [[$design findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax] || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} continue
                if {[$wire isVia]} {
                    set via [$wire getBlockVia]
                    if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6"} { incr stacks }
                } elseif {[[$wire getTechLayer] getName] eq "M6"} {
                    incr straps
                }
            }
        }
        puts $report "[$inst getName] $net $straps $stacks"
    }
}
close $report

# Mesh length against the plan. The grid builder drops a strap that it can't join and reports no
# error, so every net must keep 90% of the length that its straps would have across the die, less
# what crosses a hardened block that has its own metal on that layer (with the halo).
set core [$design getCoreArea]
set die [$design getDieArea]
proc owned_layers {master} {
    set layers {}
    foreach obstruction [$master getObstructions] { lappend layers [[$obstruction getTechLayer] getName] }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
            }
        }
    }
    lsort -unique $layers
}
set halo_dbu [expr {round($block(halo) * $dbu)}]
set hard_blocks {}
foreach inst [$design getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend hard_blocks [list [owned_layers [$inst getMaster]] [expr {[$box xMin] - $halo_dbu}] \
        [expr {[$box yMin] - $halo_dbu}] [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
set report [open $stage_dir/reports/straps.txt w]
puts $report "layer net straps planned_um built_um share"
foreach layer $block(supply_layers) {
    set horizontal [expr {[[$tech_db findLayer $layer] getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        lassign [list [$core yMin] [$core yMax] [$die dx]] low high across
    } else {
        lassign [list [$core xMin] [$core xMax] [$die dy]] low high across
    }
    set width [dict get $mesh($layer) width]
    set pitch [dict get $mesh($layer) pitch]

    # Ground comes first, power half a pitch later
    set straps [dict create $ground 0 $power 0]
    set lengths [dict create $ground 0.0 $power 0.0]
    set centre [expr {$low / double($dbu) + [dict get $mesh($layer) offset]}]
    for {set index 0} {$centre + $width / 2 <= $high / double($dbu) + 1e-6} {incr index} {
        set net [lindex [list $ground $power] [expr {$index % 2}]]
        dict incr straps $net
        set line [expr {round($centre * $dbu)}]
        set length $across
        foreach hard $hard_blocks {
            lassign $hard layers x0 y0 x1 y1
            if {$layer ni $layers} continue
            if {$horizontal && $line >= $y0 && $line <= $y1} { set length [expr {$length - ($x1 - $x0)}] }
            if {!$horizontal && $line >= $x0 && $line <= $x1} { set length [expr {$length - ($y1 - $y0)}] }
        }
        dict set lengths $net [expr {[dict get $lengths $net] + $length / double($dbu)}]
        set centre [expr {$centre + $pitch / 2}]
    }

    foreach net [list $ground $power] {
        set pieces {}
        foreach wire [[$design findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
                if {$horizontal} {
                    dict lappend pieces [expr {[$box yMin] + [$box yMax]}] [list [$box xMin] [$box xMax]]
                } else {
                    dict lappend pieces [expr {[$box xMin] + [$box xMax]}] [list [$box yMin] [$box yMax]]
                }
            }
        }
        set built 0
        dict for {line spans} $pieces {
            set reach -1
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span start end
                if {$end <= $reach} continue
                incr built [expr {$end - max($start, $reach)}]
                set reach $end
            }
        }
        set planned [dict get $lengths $net]
        set built [expr {$built / double($dbu)}]
        set share [expr {$planned > 0 ? $built / $planned : 0.0}]
        puts $report [format "%s %s %d %.1f %.1f %.1f%%" $layer $net [dict get $straps $net] $planned $built [expr {100 * $share}]]
        if {$share < 0.9} {
            flow_fail [format "%s straps of %s: %.1f of %.1f um planned (%.1f%%)" $layer $net $built $planned [expr {100 * $share}]]
        }
    }
}
close $report

# Flow checks
check_macros $tech(manufacturing_grid)
check_supplies $tech(supply)

source $::env(FLOW_DIR)/common/save.tcl
finish_checks $stage_dir
