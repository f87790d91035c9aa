# psel_handoff floorplan: the block in a ring of rows, its supply straps in line with the level's

set design [ord::get_db_block]
set dbu [[$design getTech] getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set macro [$design findInst u_psel]
if {$macro eq "NULL"} { error "floorplan: no instance u_psel" }
set master [$macro getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

# Westmost supply strap of the block on the top strap layer
lassign $block(supply_layers) lower_mesh upper_mesh
set strap_centre ""
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $upper_mesh} continue
            set centre [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
            if {$strap_centre eq "" || $centre < $strap_centre} { set strap_centre $centre }
        }
    }
}
if {$strap_centre eq ""} { error "floorplan: [$master getName] has no supply pin on $upper_mesh" }

# The block's straps and the level's stand at the same pitch, from a quarter pitch into each core.
# The block goes where its westmost strap falls on one of the level's, at least a ring deep.
set pitch [dict get $block(strap,$upper_mesh) pitch]
set core_x0 [snap_up $block(die_margin) $tech(row_height)]
set core_y0 $core_x0
# It must also keep its pins on the level's signal tracks.
set track [expr {round($block(track_step) * $dbu)}]
set steps [expr {int(ceil(($block(ring_depth) + $strap_centre - $pitch / 4) / $pitch))}]
while 1 {
    set macro_x [expr {round(($core_x0 + $pitch / 4 + $steps * $pitch - $strap_centre) * $dbu)}]
    if {$macro_x % $track == 0} break
    incr steps
    if {$steps > 1000} { error "floorplan: no place for [$master getName] on both the straps and the tracks" }
}
set macro_x [expr {$macro_x / double($dbu)}]
set macro_y [snap_up [expr {$core_y0 + $block(ring_depth)}] $block(track_step)]
set macro_y [expr {round($macro_y * $dbu) / double($dbu)}]
set core_x1 [expr {$core_x0 + [snap_up [expr {$macro_x - $core_x0 + $macro_width + $block(ring_depth)}] $tech(site_width)]}]
set core_y1 [expr {$core_y0 + [snap_up [expr {$macro_y - $core_y0 + $macro_height + $block(ring_depth)}] $tech(row_height)]}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

initialize_floorplan -site $tech(site) -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1"
source $tech(tracks)
set_routing_layers -signal [join $block(signal_layers) -]

place_macro -macro_name [$macro getName] -location [list $macro_x $macro_y] -orientation R0 -exact
$macro setPlacementStatus FIRM

set report [open $stage_dir/reports/floorplan.txt w]
puts $report [format "core %.3f x %.3f um, %s at %.3f %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [$master getName] $macro_x $macro_y]
close $report

# Level ports next to the block pins that they feed
proc pin_position {name} {
    set iterm [$::macro findITerm $name]
    lassign [$iterm getAvgXY] ok x y
    list [microns $x] [microns $y]
}
set offset 0.0
foreach name [lindex $block(pins,north) 0] {
    lassign [pin_position $name] x y
    place_pin -pin_name $name -layer $block(pin_layer,south_north) -location [list [expr {$x + $offset}] $die_y1] -force_to_die_boundary
    set offset [expr {$offset + 1.0}]
}
set offset 0.0
foreach name [lindex $block(pins,west) 0] {
    lassign [pin_position $name] x y
    place_pin -pin_name $name -layer $block(pin_layer,west_east) -location [list 0 [expr {$y + $offset}]] -force_to_die_boundary
    set offset [expr {$offset + 1.0}]
}
foreach bterm [$design getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}
