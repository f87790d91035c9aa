# Routed density around each signal layer's wires, from a global route of the clock tree's database

source $::env(FLOW_DIR)/common/load.tcl

# Global route as the next step runs it, unless the database holds one
set routed 0
foreach net [$design getNets] {
    if {[llength [$net getGuides]]} { set routed 1; break }
}
if {!$routed} { global_route -verbose }

set tech_db [[ord::get_db] getTech]
set grid [$design getGCellGrid]
if {$grid eq "NULL"} { flow_fail "density: no GCell grid" }
set die [$design getDieArea]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
if {$columns < 1 || $rows < 1} { flow_fail "density: empty GCell grid" }
proc gcell_index {grid value} {
    set index [lsearch -integer -sorted -bisect $grid $value]
    expr {max(0, min($index, [llength $grid] - 2))}
}

# Routing layers from the substrate up
set layers {}
foreach layer [$tech_db getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers $layer }
}
lassign $block(signal_layers) lowest highest
set signal_names {}
foreach layer $layers {
    set level [$layer getRoutingLevel]
    if {$level >= [[$tech_db findLayer $lowest] getRoutingLevel] && $level <= [[$tech_db findLayer $highest] getRoutingLevel]} {
        lappend signal_names [$layer getName]
    }
}

# Wire of each layer in every GCell, in GCell lengths, from the guides: a guide that spans several
# GCells carries a wire from the middle of its first to the middle of its last. A guide of one GCell
# is a via's or a pin's landing and carries no length. The grid's own usage counts blocked tracks
# as used, so it is not taken.
array set usage {}
set guides 0
foreach net [$design getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        incr guides
        set name [[$guide getLayer] getName]
        set box [$guide getBox]
        set x0 [gcell_index $grid_x [$box xMin]]
        set x1 [gcell_index $grid_x [expr {[$box xMax] - 1}]]
        set y0 [gcell_index $grid_y [$box yMin]]
        set y1 [gcell_index $grid_y [expr {[$box yMax] - 1}]]
        set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
        if {$along_x ? $x1 == $x0 : $y1 == $y0} continue
        for {set x $x0} {$x <= $x1} {incr x} {
            for {set y $y0} {$y <= $y1} {incr y} {
                set end [expr {$along_x ? $x == $x0 || $x == $x1 : $y == $y0 || $y == $y1}]
                set share [expr {$end ? 0.5 : 1.0}]
                set key $name,$x,$y
                set usage($key) [expr {[info exists usage($key)] ? $usage($key) + $share : $share}]
            }
        }
    }
}
if {!$guides} { flow_fail "density: the global route left no guides" }

# Direction and pitch of each signal layer
foreach layer $layers {
    set name [$layer getName]
    if {$name ni $signal_names} continue
    set horizontal_layer($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch($name) [expr {$horizontal_layer($name) ? [$layer getPitchY] : [$layer getPitchX]}]
}

# Supply metal of each layer in every GCell, as a share of its area
array set supply {}
foreach net [$design getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            set name [$layer getName]
            set reach [expr {$::tech(rc_cover_widths) * [$layer getWidth]}]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
            if {$right - $left < $top - $bottom} {
                set left [expr {$left - $reach}]
                set right [expr {$right + $reach}]
            } else {
                set bottom [expr {$bottom - $reach}]
                set top [expr {$top + $reach}]
            }
            set x0 [gcell_index $grid_x $left]
            set x1 [gcell_index $grid_x [expr {$right - 1}]]
            set y0 [gcell_index $grid_y $bottom]
            set y1 [gcell_index $grid_y [expr {$top - 1}]]
            for {set x $x0} {$x <= $x1} {incr x} {
                set overlap_x [expr {min($right, [lindex $grid_x [expr {$x + 1}]]) - max($left, [lindex $grid_x $x])}]
                if {$overlap_x <= 0} continue
                for {set y $y0} {$y <= $y1} {incr y} {
                    set overlap_y [expr {min($top, [lindex $grid_y [expr {$y + 1}]]) - max($bottom, [lindex $grid_y $y])}]
                    if {$overlap_y <= 0} continue
                    set area [expr {double($overlap_x) * $overlap_y}]
                    set gcell_area [expr {double([lindex $grid_x [expr {$x + 1}]] - [lindex $grid_x $x]) \
                        * ([lindex $grid_y [expr {$y + 1}]] - [lindex $grid_y $y])}]
                    set key $name,$x,$y
                    set supply($key) [expr {[info exists supply($key)] ? $supply($key) + $area / $gcell_area : $area / $gcell_area}]
                }
            }
        }
    }
}

# Cover that a layer gives in one GCell: its routed wires, each read over two of its pitches, and
# its supply shapes, widened by a minimum width on each side (the kit's rc_cover settings)
proc metal_share {name x y} {
    global usage horizontal_layer pitch supply grid_x grid_y
    set share 0.0
    if {[info exists usage($name,$x,$y)] && [info exists horizontal_layer($name)]} {
        set across [expr {$horizontal_layer($name) ? [lindex $grid_y [expr {$y + 1}]] - [lindex $grid_y $y] \
            : [lindex $grid_x [expr {$x + 1}]] - [lindex $grid_x $x]}]
        set share [expr {$usage($name,$x,$y) * $::tech(rc_cover_pitches) * $pitch($name) / double($across)}]
    }
    if {[info exists supply($name,$x,$y)]} { set share [expr {$share + $supply($name,$x,$y)}] }
    expr {min($share, 1.0)}
}

# For each signal layer, weighted by its own wire in every GCell: the share of the other tracks
# that hold a wire of the layer, and the nearest metal below and above (level 0: none)
set lines [list "# Routed density from the global route of $block(top)"]
set levels [llength $layers]
foreach layer $layers {
    set name [$layer getName]
    if {$name ni $signal_names} continue
    set level [$layer getRoutingLevel]
    set total 0.0
    set neighbours 0.0
    array unset cover
    foreach key [array names usage $name,*] {
        lassign [split $key ,] - x y
        set weight $usage($key)
        set layer [$tech_db findLayer $name]
        set tracks [$grid getCapacity $layer $x $y]
        set total [expr {$total + $weight}]
        if {$tracks >= 2} { set neighbours [expr {$neighbours + $weight * min(max($weight - 1.0, 0.0) / ($tracks - 1), 1.0)}] }
        set open 1.0
        set below {}
        for {set b [expr {$level - 1}]} {$b >= 1} {incr b -1} {
            set share [metal_share [[lindex $layers [expr {$b - 1}]] getName] $x $y]
            lappend below $b [expr {$open * $share}]
            set open [expr {$open * (1 - $share)}]
        }
        lappend below 0 $open
        set open 1.0
        set above {}
        for {set a [expr {$level + 1}]} {$a <= $levels} {incr a} {
            set share [metal_share [[lindex $layers [expr {$a - 1}]] getName] $x $y]
            lappend above $a [expr {$open * $share}]
            set open [expr {$open * (1 - $share)}]
        }
        lappend above 0 $open
        foreach {b below_share} $below {
            foreach {a above_share} $above {
                set part [expr {$weight * $below_share * $above_share}]
                set cover($b,$a) [expr {[info exists cover($b,$a)] ? $cover($b,$a) + $part : $part}]
            }
        }
    }
    if {$total <= 0} { flow_fail "density: no routed wire on $name" }
    lappend lines [format "set density(%s,length) %.1f" $name [expr {$total * ([lindex $grid_x 1] - [lindex $grid_x 0]) / double([$tech_db getDbUnitsPerMicron])}]]
    lappend lines [format "set density(%s,neighbour) %.4f" $name [expr {$neighbours / $total}]]
    set below_total 0.0
    foreach key [lsort -dictionary [array names cover]] {
        set share [expr {$cover($key) / $total}]
        if {$share < 1e-4} continue
        lappend lines [format "set density(%s,cover,%s) %.4f" $name $key $share]
    }
    puts [format "density: %s %.0f um of wire, %.1f%% of the other tracks beside it used" \
        $name [expr {$total * ([lindex $grid_x 1] - [lindex $grid_x 0]) / double([$tech_db getDbUnitsPerMicron])}] [expr {100 * $neighbours / $total}]]
}

set file [open $stage_dir/density.tcl w]
puts $file [join $lines \n]
close $file
