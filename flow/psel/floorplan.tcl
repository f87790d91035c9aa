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

# Macro columns from west to east: channel, orientation and macros from north to south.
# Every fakeram has its pins on its west edge, so MY turns them to the east. A column's pins
# look into the channel that it names, and two columns that face each other share it.
set arrangement(columns) {
    {search MY {win0_even win1_even}} {search R0 {win0_odd win1_odd}} {head R0 head}
    {parse MY cand0} {parse R0 cand1}
    {trace MY choice} {trace R0 {seg_hist page_hist}}
}
set arrangement(east) {
    {search MY {win0_even win1_even}} {search R0 {win0_odd win1_odd}} {head R0 head}
    {parse MY cand0} {parse R0 cand1}
    {trace R0 {choice seg_hist page_hist}}
}
set columns $arrangement($block(arrangement))

proc macro_size {key} {
    set master [$::memory($key) getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Channel between two columns, if a pin face looks into the gap. Two backs need only their halos.
proc facing_channel {west east} {
    if {[lindex $west 1] eq "MY"} { return [lindex $west 0] }
    if {[lindex $east 1] eq "R0"} { return [lindex $east 0] }
    return ""
}

proc column_size {column} {
    set width 0.0
    set height [expr {-2 * $::halo}]
    foreach key [lindex $column 2] {
        lassign [macro_size $key] macro_width macro_height
        set width [expr {max($width, $macro_width)}]
        set height [expr {$height + $macro_height + 2 * $::halo}]
    }
    list $width $height
}

# Width and height that the columns need with every channel at its derived depth
set need_width [expr {$block(ring_width) + $halo}]
set need_height 0.0
set channel_total 0.0
set previous {}
foreach column $columns {
    lassign [column_size $column] column_width column_height
    if {$previous ne ""} {
        set channel [facing_channel $previous $column]
        set need_width [expr {$need_width + 2 * $halo}]
        if {$channel ne ""} {
            set channel_total [expr {$channel_total + [dict get $block(channels) $channel depth]}]
        }
    }
    set need_width [expr {$need_width + $column_width}]
    set need_height [expr {max($need_height, $column_height)}]
    set previous $column
}
set need_width [expr {$need_width + $channel_total}]
set need_height [expr {$need_height + $block(ingress_depth) + $block(strip_depth)}]

# Top straps of the supply grid (both nets, as the grid step lays them), and whether an x lies
# at least a margin clear of all of them
set top_strap $block(strap,[lindex $block(supply_layers) end])
proc clear_of_straps {x core_x0} {
    global top_strap
    set pitch [expr {[dict get $top_strap pitch] / 2.0}]
    set centre [expr {$core_x0 + [dict get $top_strap pitch] / 4.0}]
    set offset [expr {fmod($x - $centre, $pitch)}]
    if {$offset < 0} { set offset [expr {$offset + $pitch}] }
    set reach [expr {[dict get $top_strap width] / 2.0 + 0.3}]
    expr {$offset > $reach && $offset < $pitch - $reach}
}

# How far the row end beside a halo edge must step back from the macro, away from it, to lie clear
# of the top straps: side -1 for rows to the west of the edge, 1 for rows to the east
proc strap_trim {x side core_x0} {
    global top_strap
    set pitch [expr {[dict get $top_strap pitch] / 2.0}]
    set centre [expr {$core_x0 + [dict get $top_strap pitch] / 4.0}]
    set reach [expr {[dict get $top_strap width] / 2.0 + 0.3}]
    set offset [expr {fmod($x - $centre, $pitch)}]
    if {$offset < 0} { set offset [expr {$offset + $pitch}] }
    if {$offset > $reach && $offset < $pitch - $reach} { return 0.0 }
    set strap [expr {$offset <= $reach ? $x - $offset : $x - $offset + $pitch}]
    expr {$side < 0 ? $x - ($strap - $reach) + 0.001 : ($strap + $reach) - $x + 0.001}
}

# Halo edges of a group with rows beside them, as {x side}, the same edges as the moves one group at
# a time look at
proc group_edges {group core_x0 core_x1} {
    global halo
    set edges {}
    foreach box $group {
        lassign $box key orient x0 y0 x1 y1
        foreach {edge side} [list [expr {$x0 - $halo}] -1 [expr {$x1 + $halo}] 1] {
            set inner 0
            foreach other $group {
                lassign $other other_key other_orient other_x0 other_y0 other_x1 other_y1
                set other_edge [expr {$side < 0 ? $other_x1 + $halo : $other_x0 - $halo}]
                if {abs($other_edge - $edge) < 0.01 && $other_y0 <= $y0 + 0.01} { set inner 1 }
            }
            if {!$inner && $edge > $core_x0 + 0.01 && $edge < $core_x1 - 0.01} { lappend edges [list $edge $side] }
        }
    }
    return $edges
}

# All group moves chosen together (block(strap_moves) joint): each group moves by up to 2 um on the
# track pitch, the last one west only and the first one never into the ring band, and the choice keeps the smallest channel slack (its depth
# clear of the halos and of the rows cut back from the straps, less the derived depth) as large as
# it can, then cuts back the fewest rows, then moves the least. The rows of every channel must lie
# under a top strap of each net, or their rails would be cut off from the grid. With block(row_trim) a halo edge may
# stand under a strap and the rows beside it end clear of the strap; without it every edge must be
# clear. The step stops with the figure if no choice holds every channel at its depth.
proc joint_moves {groups gaps core_x0 core_x1} {
    global block halo
    set trims_allowed [expr {[info exists block(row_trim)] && $block(row_trim)}]
    set count [llength $groups]
    for {set g 0} {$g < $count} {incr g} {
        set group [lindex $groups $g]
        set last 0
        foreach box $group { if {[lindex $box 4] >= $core_x1 - 0.01} { set last 1 } }
        set west [tcl::mathfunc::min {*}[lmap box $group { expr {[lindex $box 2] - $halo} }]]
        set east [tcl::mathfunc::max {*}[lmap box $group { expr {[lindex $box 4] + $halo} }]]
        set edges [group_edges $group $core_x0 $core_x1]
        set options($g) {}
        for {set step -42} {$step <= 42} {incr step} {
            set shift [expr {0.048 * $step}]
            if {$last && $shift > 0} continue
            set total 0.0
            set west_trim 0.0
            set east_trim 0.0
            set usable 1
            foreach edge $edges {
                lassign $edge x side
                set trim [strap_trim [expr {$x + $shift}] $side $core_x0]
                if {$trim > 0 && !$trims_allowed} { set usable 0; break }
                set total [expr {$total + $trim}]
                if {$side < 0 && abs($x - $west) < 0.01} { set west_trim [expr {max($west_trim, $trim)}] }
                if {$side > 0 && abs($x - $east) < 0.01} { set east_trim [expr {max($east_trim, $trim)}] }
            }
            # The first group keeps the ring band's width
            if {$g == 0 && $west + $shift - $west_trim < $core_x0 + $block(ring_width) - 1e-6} { set usable 0 }
            if {$usable} {
                lappend options($g) [list $shift $total [expr {$west + $shift - $west_trim}] [expr {$east + $shift + $east_trim}]]
            }
        }
        if {![llength $options($g)]} {
            error "floorplan: no move within 2 um keeps the halo edges of [lmap box $group {lindex $box 0}] clear of the top straps"
        }
    }
    # Best choice up to each option of a group: {smallest slack, rows cut back, moves, choices}
    set best {}
    foreach option $options(0) {
        lappend best [list 1e9 [lindex $option 1] [expr {abs([lindex $option 0])}] [list $option]]
    }
    for {set g 1} {$g < $count} {incr g} {
        set depth [dict get $block(channels) [lindex $gaps [expr {$g - 1}]] depth]
        set next {}
        foreach option $options($g) {
            set chosen ""
            foreach path $best {
                lassign $path slack trims moves choices
                set channel [expr {[lindex $option 2] - [lindex $choices end 3]}]
                # The rails of the channel's rows reach the top straps only through straps over them
                if {!$::outline_sizing && [straps_within [lindex $choices end 3] [lindex $option 2] $core_x0] < 2} continue
                set candidate [list [expr {min($slack, $channel - $depth)}] [expr {$trims + [lindex $option 1]}] \
                    [expr {$moves + abs([lindex $option 0])}] [concat $choices [list $option]]]
                if {$chosen eq "" || [better $candidate $chosen]} { set chosen $candidate }
            }
            if {$chosen ne ""} { lappend next $chosen }
        }
        if {![llength $next]} {
            error "floorplan: no joint choice of moves puts the rows of the [lindex $gaps [expr {$g - 1}]] channel under a top strap of each net"
        }
        set best $next
    }
    set chosen [lindex $best 0]
    foreach path $best { if {[better $path $chosen]} { set chosen $path } }
    lassign $chosen slack trims moves choices
    set ::channel_result {}
    set worst ""
    for {set g 1} {$g < $count} {incr g} {
        set name [lindex $gaps [expr {$g - 1}]]
        set channel [expr {[lindex $choices $g 2] - [lindex $choices [expr {$g - 1}] 3]}]
        set depth [dict get $block(channels) $name depth]
        dict set ::channel_result $name $channel
        if {$worst eq "" || $channel - $depth < [lindex $worst 1] - [lindex $worst 2]} { set worst [list $name $channel $depth] }
    }
    set ::strap_moves {}
    set boxes {}
    foreach group $groups option $choices {
        set shift [expr {[lindex $option 0] == 0 ? 0.0 : [lindex $option 0]}]
        dict set ::strap_moves [lindex $group 0 0] $shift
        foreach box $group {
            lassign $box key orient x0 y0 x1 y1
            lappend boxes [list $key $orient [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
        }
    }
    # While the outline is sized (tap count only), a narrower trial core may not hold the channels
    if {$slack < -1e-6 && !$::outline_sizing} {
        error [format "floorplan: no joint choice of moves holds every channel at its depth; the best leaves the %s channel %.2f um deep against %.2f (moves %s)" \
            {*}$worst [join [lmap {key shift} $::strap_moves { format "%s %+.3f" $key $shift }] {, }]]
    }
    return $boxes
}

# Top straps that stand wholly between two x, as the row pieces of a channel need one of each net
proc straps_within {from to core_x0} {
    global top_strap
    set pitch [expr {[dict get $top_strap pitch] / 2.0}]
    set centre [expr {$core_x0 + [dict get $top_strap pitch] / 4.0}]
    set half [expr {[dict get $top_strap width] / 2.0}]
    set first [expr {int(ceil(($from + $half - $centre) / $pitch))}]
    set last [expr {int(floor(($to - $half - $centre) / $pitch))}]
    expr {max(0, $last - $first + 1)}
}

proc better {a b} {
    if {abs([lindex $a 0] - [lindex $b 0]) > 1e-6} { return [expr {[lindex $a 0] > [lindex $b 0]}] }
    if {abs([lindex $a 1] - [lindex $b 1]) > 1e-6} { return [expr {[lindex $a 1] < [lindex $b 1]}] }
    expr {[lindex $a 2] < [lindex $b 2] - 1e-9}
}

# Macro boxes for a core of the given width: columns from the west edge, channels grown in
# proportion to their depth until the last column stands at the east edge
proc macro_boxes {core_x0 core_x1 core_y1} {
    global columns block halo need_width channel_total
    set spread [expr {1.0 + ($core_x1 - $core_x0 - $need_width) / $channel_total}]
    set boxes {}
    set groups {}
    set gaps {}
    set x [expr {$core_x0 + $block(ring_width) + $halo}]
    set previous {}
    foreach column $columns {
        lassign $column channel orient keys
        if {$previous ne ""} {
            set x [expr {$x + 2 * $halo}]
            set channel [facing_channel $previous $column]
            # A pin face with a channel of no depth looks across the two halos only, and its column
            # stands with the one before it as if back to back
            if {$channel ne "" && [dict get $block(channels) $channel depth] > 0} {
                set x [expr {$x + $spread * [dict get $block(channels) $channel depth]}]
                lappend groups {}
                lappend gaps $channel
            }
        } else {
            lappend groups {}
        }
        set column_width [lindex [column_size $column] 0]
        set top $core_y1
        foreach key $keys {
            lassign [macro_size $key] macro_width macro_height
            # Pin faces of one column line up along their channel
            set left [expr {$orient eq "MY" ? $x + $column_width - $macro_width : $x}]
            lset groups end [concat [lindex $groups end] [list [list $key $orient $left [expr {$top - $macro_height}] [expr {$left + $macro_width}] $top]]]
            set top [expr {$top - $macro_height - 2 * $halo}]
        }
        set x [expr {$x + $column_width}]
        set previous $column
    }

    if {[info exists block(strap_moves)] && $block(strap_moves) eq "joint"} {
        return [joint_moves $groups $gaps $core_x0 $core_x1]
    }

    # Rows end at the halos, and where a row's rail ends under a top strap, the grid cuts the
    # rail's via stack short and its M5 pad can break M5.W.3. Each group of columns that stand
    # back to back therefore moves by up to 2 um, on the M4 and M5 track pitch, until every
    # halo edge with rows beside it keeps clear of the straps. The last group moves west only.
    foreach group $groups {
        set edges {}
        foreach box $group {
            lassign $box key orient x0 y0 x1 y1
            foreach {edge facing} [list [expr {$x0 - $halo}] 4 [expr {$x1 + $halo}] 2] {
                # A back gap of two halos leaves no row between the columns, but only as far
                # down as the shorter of the two reaches
                set inner 0
                foreach other $group {
                    lassign $other other_key other_orient other_x0 other_y0 other_x1 other_y1
                    set other_edge [expr {$facing == 4 ? $other_x1 + $halo : $other_x0 - $halo}]
                    if {abs($other_edge - $edge) < 0.01 && $other_y0 <= $y0 + 0.01} { set inner 1 }
                }
                if {!$inner && $edge > $core_x0 + 0.01 && $edge < $core_x1 - 0.01} { lappend edges $edge }
            }
        }
        set last 0
        foreach box $group {
            if {[lindex $box 4] >= $core_x1 - 0.01} { set last 1 }
        }
        set found ""
        for {set step 0} {$step <= 42 && $found eq ""} {incr step} {
            foreach shift [list [expr {-0.048 * $step}] [expr {0.048 * $step}]] {
                if {$last && $shift > 0} continue
                set clear 1
                foreach edge $edges {
                    if {![clear_of_straps [expr {$edge + $shift}] $core_x0]} { set clear 0; break }
                }
                if {$clear} { set found [expr {$shift == 0 ? 0.0 : $shift}]; break }
            }
        }
        if {$found eq ""} { error "floorplan: no place within 2 um keeps the halo edges of [lmap box $group {lindex $box 0}] clear of the top straps" }
        dict set ::strap_moves [lindex $group 0 0] $found
        foreach box $group {
            lassign $box key orient x0 y0 x1 y1
            lappend boxes [list $key $orient [expr {$x0 + $found}] $y0 [expr {$x1 + $found}] $y1]
        }
    }
    return $boxes
}

# Tap and end cells as the tap step places them: an end cell at both ends of every row piece
# between the halos (pieces under a micron get none), and taps from each piece's west end at
# the tap distance, on odd steps in even rows and even steps in odd rows, every step in row 0
proc tap_count {core_x0 core_y0 core_x1 core_y1 boxes} {
    global halo block tech site_width
    set distance [expr {floor($block(tap_distance) / $site_width) * $site_width}]
    set rows [expr {int(round(($core_y1 - $core_y0) / $tech(row_height)))}]
    set count 0
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$core_y0 + $row * $tech(row_height)}]
        set blocked {}
        foreach box $boxes {
            lassign $box key orient x0 y0 x1 y1
            if {$y + $tech(row_height) > $y0 - $halo && $y < $y1 + $halo} { lappend blocked [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]] }
        }
        set start $core_x0
        foreach span [concat [lsort -real -index 0 $blocked] [list [list $core_x1 $core_x1]]] {
            lassign $span from to
            if {$from - $start >= 1.0} {
                incr count 2
                for {set step 1} {$start + $step * $distance < $from - 0.6} {incr step} {
                    if {$row == 0 || ($step + $row) % 2 == 1} { incr count }
                }
            }
            set start [expr {max($start, $to)}]
        }
    }
    return $count
}

# Core outline: cells after the scan swap with the growth expected up to the routed layout,
# taps and macros at the target utilization, about 2:1, and never smaller than the columns need.
# The outline snaps down to rows and sites, which keeps the die within its goal.
set rows_area [expr {($cell_area + $scan_growth) * (1 + $block(growth)) + $macro_area}]
set taps 0
set outline_sizing 1
for {set pass 0} {$pass < 4} {incr pass} {
    set core_area [expr {($rows_area + $taps * $tap_area) / $block(utilization)}]
    set height [expr {max(sqrt($core_area / $block(aspect)), $need_height)}]
    set width [expr {max($core_area / $height, $need_width)}]
    set core_width [expr {max([snap_down $width $site_width], [snap_up $need_width $site_width])}]
    set core_height [expr {max([snap_down $height $row_height], [snap_up $need_height $row_height])}]
    set taps [tap_count 0 0 $core_width $core_height [macro_boxes 0 $core_width $core_height]]
}

set outline_sizing 0

# A few um2 more cells would tip the snapped outline over the die goal, so the core then gives up
# sites of width. Utilization rises by the same share, and the floorplan check holds it to its
# tolerance.
set margin [snap_up $block(die_margin) $row_height]
set goal_sites 0
while {($core_width + 2 * $margin) * ($core_height + 2 * $margin) > $block(die_goal) + 1e-6
       && $core_width - $site_width >= $need_width - 1e-6} {
    set core_width [expr {$core_width - $site_width}]
    incr goal_sites
}
# A block that must keep another build's outline gives its core in its settings; the die, rows,
# macros and pins then follow by the same queries as above
if {[info exists block(core_size)]} {
    lassign $block(core_size) core_width core_height
    if {$core_width < $need_width - 1e-6 || $core_height < $need_height - 1e-6} {
        error "floorplan: the given core $block(core_size) is smaller than the columns need ($need_width x $need_height um)"
    }
    set taps [tap_count 0 0 $core_width $core_height [macro_boxes 0 $core_width $core_height]]
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]

set report [open $stage_dir/reports/floorplan.txt w]
puts $report [format "cells %.1f um2, scan swap %+.1f um2, growth %+.1f um2, macros %.1f um2, taps about %d" \
    $cell_area $scan_growth [expr {($cell_area + $scan_growth) * $block(growth)}] $macro_area $taps]
puts $report [format "core %.3f x %.3f um (aspect %.2f), die %.1f um2, arrangement %s, need %.1f x %.1f um" \
    $core_width $core_height [expr {$core_width / $core_height}] [expr {$die_x1 * $die_y1}] $block(arrangement) $need_width $need_height]
set spread [expr {1.0 + ($core_width - $need_width) / $channel_total}]
puts $report [format "channels clear of the halos, derived and spread: %s (spread %.2f)" \
    [join [lmap {name channel} $block(channels) { format "%s %.1f %.1f um" $name [dict get $channel depth] [expr {$spread * [dict get $channel depth]}] }] {, }] $spread]
puts $report "column groups moved off the top straps: [join [lmap {key shift} $strap_moves { format "%s %+.3f um" $key $shift }] {, }]"
if {[info exists ::channel_result]} {
    puts $report "moves chosen together; channels clear of the halos and the rows cut back from the straps, against their depths: [join [lmap {name channel} $::channel_result { format "%s %.3f um (%.1f)" $name $channel [dict get $block(channels) $name depth] }] {, }]"
}
puts $report "sites given up for the die goal of $block(die_goal) um2: $goal_sites"
if {[info exists block(core_size)]} {
    puts $report [format "core given by the settings: %.3f x %.3f um (%s)" $core_width $core_height $block(core_size,source)]
}
puts $report [format "utilization expected at the routed layout %.1f%%" [expr {100 * ($rows_area + $taps * $tap_area) / ($core_width * $core_height)}]]
close $report

initialize_floorplan -site $tech(site) -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1"
source $tech(tracks)
set_routing_layers -signal [join $block(signal_layers) -]

# Macros flush with the north edge, on the pitch of the M4 and M5 tracks
set track_step 0.048
foreach box [macro_boxes $core_x0 $core_x1 $core_y1] {
    lassign $box key orient x0 y0 x1 y1
    place_macro -macro_name [$memory($key) getName] -location [list [snap_down $x0 $track_step] [snap_down $y0 $track_step]] \
        -orientation $orient -exact
    $memory($key) setPlacementStatus FIRM
}

# With block(row_trim), the rows are cut back around the macros here, and a row that would end
# under a top strap ends clear of it instead, whole sites further from the macro. The tap step then
# finds nothing more to cut.
if {[info exists block(row_trim)] && $block(row_trim)} {
    cut_rows -halo_width_x $halo -halo_width_y $halo
    set trimmed 0
    set trimmed_sites 0
    foreach row [$design getRows] {
        set box [$row getBBox]
        set row_x0 [microns [$box xMin]]
        set row_x1 [microns [$box xMax]]
        set from 0
        set to 0
        if {$row_x0 > $core_x0 + 0.01} { set from [expr {int(ceil([strap_trim $row_x0 1 $core_x0] / $site_width - 1e-6))}] }
        if {$row_x1 < $core_x1 - 0.01} { set to [expr {int(ceil([strap_trim $row_x1 -1 $core_x0] / $site_width - 1e-6))}] }
        if {$from + $to == 0} continue
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set spacing [$row getSpacing]
        set sites [expr {[$row getSiteCount] - $from - $to}]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $design $name $site [expr {$origin_x + $from * $spacing}] $origin_y $orient $direction $sites $spacing
        }
        incr trimmed
        incr trimmed_sites [expr {$from + $to}]
    }
    foreach row [$design getRows] {
        set box [$row getBBox]
        foreach {x side} [list [microns [$box xMin]] 1 [microns [$box xMax]] -1] {
            if {$x > $core_x0 + 0.01 && $x < $core_x1 - 0.01 && [strap_trim $x $side $core_x0] > 0} {
                error [format "floorplan: row [$row getName] still ends under a top strap at %.3f um" $x]
            }
        }
    }
    set report [open $stage_dir/reports/floorplan.txt a]
    puts $report "rows cut back clear of the top straps: $trimmed row pieces, $trimmed_sites sites ([format %.2f [expr {$trimmed_sites * $site_width}]] um of row)"
    close $report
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
set parse_gap [expr {[lindex [macro_box cand1] 0] - [lindex [macro_box cand0] 2] - 2 * $halo}]
set north_half [expr {min($parse_gap / 2, 0.5 * [llength $north_pins])}]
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
