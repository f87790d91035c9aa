# psel floorplan: outline from the measured netlist, macros and pins by query, port strip

source $::env(FLOW_DIR)/common/scan.tcl

set db [ord::get_db]
set design [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set row_height $tech(row_height)
set site_width $tech(site_width)
set halo $block(halo)

proc microns {value} { expr {$value / double($::dbu)} }
proc to_dbu {value} { expr {round($value * $::dbu)} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Measured areas
# The scan flops are swapped in after the floorplan, so their extra area is counted here.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $tech(scan_twins) [$master getName]]} {
        set twin [$db findMaster [dict get $tech(scan_twins) [$master getName]]]
        set scan_growth [expr {$scan_growth + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}
set tap [$db findMaster $tech(tap,$block(main_flavour))]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]

# Macros by master and instance path
proc find_macro {path master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match [string map {/ *} $path] [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "floorplan: $path ($master) matches [llength $found] instances" }
    return [lindex $found 0]
}
set memory(win0_even) [find_macro u_win0_even/u_macro fakeram7_64x256]
set memory(win0_odd) [find_macro u_win0_odd/u_macro fakeram7_64x256]
set memory(win1_even) [find_macro u_win1_even/u_macro fakeram7_64x256]
set memory(win1_odd) [find_macro u_win1_odd/u_macro fakeram7_64x256]
set memory(head) [find_macro u_head/u_macro fakeram_256x64]
set memory(cand0) [find_macro u_cand0/u_macro fakeram_256x128]
set memory(cand1) [find_macro u_cand1/u_macro fakeram_256x128]
set memory(choice) [find_macro u_choice/u_macro fakeram7_128x64]
set memory(seg_hist) [find_macro u_seg_hist/u_macro fakeregfile_64x64]
set memory(page_hist) [find_macro u_page_hist/u_macro fakeregfile_128x64]
set placed_macros [lmap key [array names memory] { set memory($key) }]
foreach inst [$design getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed_macros} {
        error "floorplan: macro [$inst getName] has no place in the floorplan"
    }
}

# Macro columns from west to east: orientation and macros from north to south.
# Every fakeram has its pins on its west edge, so MY turns them to the east.
# The window copies stand as two columns of two across the search channel where the
# outline is high enough, else as two facing pairs in a row.
set arrangement(columns) {
    {MY {win0_even win1_even}} {R0 {win0_odd win1_odd}} {R0 head}
    {MY cand0} {R0 cand1}
    {MY choice} {R0 {seg_hist page_hist}}
}
set arrangement(row) {
    {MY win0_even} {R0 win0_odd} {MY win1_even} {R0 win1_odd} {R0 head}
    {MY cand0} {R0 cand1}
    {MY choice} {R0 {seg_hist page_hist}}
}

proc macro_size {key} {
    set master [$::memory($key) getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Gap between two columns: a pin face needs the channel, two backs only their halos
proc column_gap {west east} {
    if {[lindex $west 0] eq "MY" || [lindex $east 0] eq "R0"} {
        return [expr {$::block(channel) + 2 * $::halo}]
    }
    return [expr {2 * $::halo}]
}

proc arrangement_size {columns} {
    set width [expr {$::block(ring_width) + $::halo}]
    set height 0.0
    set previous {}
    foreach column $columns {
        if {$previous ne ""} { set width [expr {$width + [column_gap $previous $column]}] }
        set column_width 0.0
        set column_height $::halo
        foreach key [lindex $column 1] {
            lassign [macro_size $key] macro_width macro_height
            set column_width [expr {max($column_width, $macro_width)}]
            set column_height [expr {$column_height + $macro_height + 2 * $::halo}]
        }
        set column_height [expr {$column_height - 2 * $::halo}]
        set width [expr {$width + $column_width}]
        set height [expr {max($height, $column_height)}]
        set previous $column
    }
    list $width [expr {$height + $::block(ingress_depth) + $::block(strip_depth)}]
}

# Core outline: cells after the scan swap, taps and macros at the target utilization, about
# 2:1, and no lower than the tallest macro column with its halos, the ingress and the strip.
set rows_area [expr {$cell_area + $scan_growth + $macro_area}]
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($rows_area + $taps * $tap_area) / $block(utilization)}]
    set core_height [expr {sqrt($core_area / $block(aspect))}]
    set core_width [expr {$core_area / $core_height}]
    set taps [expr {int(ceil($core_height / $row_height) * (ceil($core_width / $block(tap_distance) / 2) + 2))}]
}

# Of the two window arrangements, take the one whose outline comes nearest the target
# utilization and aspect; each outline grows to what its macros need.
set best ""
foreach windows_option {columns row} {
    lassign [arrangement_size $arrangement($windows_option)] option_need_width option_need_height
    set option_height [expr {max($core_height, $option_need_height)}]
    set option_width [expr {max($core_area / $option_height, $option_need_width)}]
    set option_utilization [expr {$core_area * $block(utilization) / ($option_width * $option_height)}]
    set score [expr {abs($option_utilization - $block(utilization)) + abs($option_width / $option_height - $block(aspect)) / 10}]
    if {$best eq "" || $score < $best} {
        set best $score
        set windows $windows_option
        lassign [list $option_width $option_height $option_need_width $option_need_height] width height need_width need_height
    }
}
set core_width [snap_up $width $site_width]
set core_height [snap_up $height $row_height]

set margin [snap_up $block(die_margin) $row_height]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]

set report [open $stage_dir/reports/floorplan.txt w]
puts $report [format "cells %.1f um2, scan swap %+.1f um2, macros %.1f um2, taps about %d" $cell_area $scan_growth $macro_area $taps]
puts $report [format "core %.3f x %.3f um (aspect %.2f), windows as %s, need %.1f x %.1f um" \
    $core_width $core_height [expr {$core_width / $core_height}] $windows $need_width $need_height]
puts $report [format "utilization at the floorplan %.1f%%" [expr {100 * ($rows_area + $taps * $tap_area) / ($core_width * $core_height)}]]
close $report

initialize_floorplan -site $tech(site) -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1"
source $tech(tracks)
set_routing_layers -signal [join $block(signal_layers) -]

# Macros flush with the north edge, on the pitch of the M4 and M5 tracks
set track_step 0.048
set x [expr {$core_x0 + $block(ring_width) + $halo}]
set previous {}
foreach column $arrangement($windows) {
    lassign $column orient keys
    if {$previous ne ""} { set x [expr {$x + [column_gap $previous $column]}] }
    set column_width 0.0
    foreach key $keys { set column_width [expr {max($column_width, [lindex [macro_size $key] 0])}] }
    set top $core_y1
    foreach key $keys {
        lassign [macro_size $key] macro_width macro_height
        # Pin faces of one column line up along their channel
        set left [expr {$orient eq "MY" ? $x + $column_width - $macro_width : $x}]
        set left [snap_down $left $track_step]
        set bottom [snap_down [expr {$top - $macro_height}] $track_step]
        place_macro -macro_name [$memory($key) getName] -location [list $left $bottom] -orientation $orient -exact
        $memory($key) setPlacementStatus FIRM
        set top [expr {$bottom - 2 * $halo}]
    }
    set x [expr {$x + $column_width}]
    set previous $column
}

# Macro edges, for the pins and zones below
proc macro_box {key} {
    set box [$::memory($key) getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Pins: one evenly spaced run per group, on the tracks of the edge's layer
proc place_run {names layer side from to} {
    set count [llength $names]
    if {!$count} return
    set step [expr {($to - $from) / double($count)}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $side {
            south { set location [list $position 0] }
            north { set location [list $position $::die_y1] }
            west { set location [list 0 $position] }
            east { set location [list $::die_x1 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set vertical_layer $block(pin_layer,south_north)
set horizontal_layer $block(pin_layer,west_east)

# South: the three streams in the neighbours' order, bit 0 westmost, each under its own zone
lassign $block(pins,south) page_pins token_pins histogram_pins
set west_zone_end [lindex [macro_box head] 2]
set centre_zone_end [lindex [macro_box cand1] 2]
place_run [pin_names $page_pins] $vertical_layer south [expr {$core_x0 + $block(ring_width)}] $west_zone_end
place_run [pin_names $token_pins] $vertical_layer south [expr {$west_zone_end + $halo}] $centre_zone_end
place_run [pin_names $histogram_pins] $vertical_layer south [expr {$centre_zone_end + $halo}] [expr {$core_x1 - $halo}]

# North: clock, reset and test over the parse channel
set north_pins [pin_names [lindex $block(pins,north) 0]]
set channel_centre [expr {([lindex [macro_box cand0] 2] + [lindex [macro_box cand1] 0]) / 2}]
set north_half [expr {min($block(channel) / 2, 0.5 * [llength $north_pins])}]
place_run $north_pins $vertical_layer north [expr {$channel_centre - $north_half}] [expr {$channel_centre + $north_half}]

# West and east: the register ring, above the port strip and the ingress
set ring_from [expr {$core_y0 + $block(strip_depth) + $block(ingress_depth)}]
set ring_to [expr {$core_y1 - $halo}]
place_run [pin_names [lindex $block(pins,west) 0]] $horizontal_layer west $ring_from $ring_to
place_run [pin_names [lindex $block(pins,east) 0]] $horizontal_layer east $ring_from $ring_to

foreach bterm [$design getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no place" }
}

# Port strip: an exclusive region along the south edge for the stream ports' registers and the
# cells between them and their pins. Buffers that later steps add there join it before each
# legalisation (strip_adopt).
set strip_top [expr {$core_y0 + round($block(strip_depth) / $row_height) * $row_height}]
set region [odb::dbRegion_create $design port_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [to_dbu $core_x0] [to_dbu $core_y0] [to_dbu $core_x1] [to_dbu $strip_top]
set group [odb::dbGroup_create $region port_strip]
set members 0
set synchronizers [synchronizer_stages [flip_flops] $block(async_inputs)]
foreach bterm [ports_matching $block(strip_ports)] {
    set found [port_cells $bterm $synchronizers]
    foreach inst [concat [dict get $found registers] [dict get $found cells]] {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr members
        }
    }
}
set report [open $stage_dir/reports/floorplan.txt a]
puts $report "port strip: [format %.3f [expr {$strip_top - $core_y0}]] um, $members cells"
close $report
