# Spare cells for changes in metal alone, fixed on a grid over the rows before global placement

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set flavour $block(main_flavour)
set suffix $tech(suffix,$flavour)
proc microns {value} { expr {$value / double($::dbu)} }

# Functions of a cluster, as expressions over the inputs a to d
set functions {
    inv {!$a} buf {$a} nand2 {!($a && $b)} nor2 {!($a || $b)} and2 {$a && $b} or2 {$a || $b}
    xor2 {$a ^ $b} nand4 {!($a && $b && $c && $d)} nor4 {!($a || $b || $c || $d)}
    aoi22 {!(($a && $b) || ($c && $d))} oai22 {!(($a || $b) && ($c || $d))}
}

# Output column of a truth table, inputs counted as the bits of the row number, first input lowest
proc truth_table {expression names} {
    set column {}
    for {set row 0} {$row < (1 << [llength $names])} {incr row} {
        set values {}
        set bit 0
        foreach name $names { dict set values $name [expr {($row >> $bit) & 1}]; incr bit }
        lappend column [expr {[dict with values { expr $expression }] ? 1 : 0}]
    }
    return $column
}

proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set found {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] { lappend found [concat [list $item] $rest] }
    }
    return $found
}

# Whether a cell's column equals the target's with the cell's inputs in some order
proc same_function {cell_column target_column width} {
    foreach order [permutations [lrange {0 1 2 3 4 5} 0 $width-1]] {
        set match 1
        for {set row 0} {$row < (1 << $width) && $match} {incr row} {
            set cell_row 0
            for {set bit 0} {$bit < $width} {incr bit} {
                if {($row >> [lindex $order $bit]) & 1} { set cell_row [expr {$cell_row | (1 << $bit)}] }
            }
            if {[lindex $cell_column $cell_row] != [lindex $target_column $row]} { set match 0 }
        }
        if {$match} { return 1 }
    }
    return 0
}

# Combinational cells of the main flavour with one output, by the Liberty function of that output.
# A function the expressions cannot read (such as Liberty's postfix complement) leaves the cell out.
set candidates {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![string match *_$suffix $name] || [$master getType] ne "CORE" || [$master isSequential]} continue
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} continue
        set inputs {}
        set outputs {}
        foreach port [get_lib_pins -of_objects $cell] {
            switch [get_property $port direction] {
                input { lappend inputs [get_name $port] }
                output { lappend outputs $port }
            }
        }
        if {[llength $outputs] != 1 || ![llength $inputs] || [llength $inputs] > 4} continue
        set function [[lindex $outputs 0] function]
        set expression [regsub -all {\m([A-Za-z_]\w*)\M} [string map {* " && " & " && " + " || " | " || "} $function] {$\1}]
        if {$function eq "" || [catch {truth_table $expression $inputs} column]} continue
        lappend candidates [list $master $inputs [get_name [lindex $outputs 0]] $column \
            [expr {[$master getWidth] * [$master getHeight]}] [get_property $cell dont_use] $name]
    }
}

# Smallest master of each function, one that is not dont_use first at equal area
set gates {}
foreach {function expression} $functions {
    set names [lrange {a b c d} 0 [llength [lsort -unique [regexp -all -inline {\$[a-d]} $expression]]]-1]
    set target [truth_table $expression $names]
    set found {}
    foreach candidate $candidates {
        lassign $candidate master inputs output column
        if {[llength $inputs] == [llength $names] && [same_function $column $target [llength $names]]} { lappend found $candidate }
    }
    if {![llength $found]} { error "spares: no $flavour cell with the function $function" }
    set best [lindex [lsort -integer -index 4 [lsort -integer -index 5 [lsort -index 6 $found]]] 0]
    dict set gates $function $best
}

# Scan flop: the twin that the scan swap gave most registers of the main flavour
set twin_use {}
foreach {flop twin} $tech(scan_twins) {
    if {[string match *_$suffix $twin]} { dict set twin_use $twin 0 }
}
foreach inst [$design getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twin_use $name]} { dict incr twin_use $name }
}
set flop_master ""
dict for {name uses} $twin_use {
    if {$flop_master eq "" || $uses > $flop_uses} { set flop_master $name; set flop_uses $uses }
}
if {$flop_master eq ""} { error "spares: no scan twin in $flavour" }
set flop_master [$db findMaster $flop_master]
lassign [lindex $tech(tie_high,$flavour) 0] tie_high tie_high_pin
lassign [lindex $tech(tie_low,$flavour) 0] tie_low tie_low_pin

# Cells of one cluster from west to east: the tie cells, the gates, the flop
set members [list tiehi [$db findMaster $tie_high] tielo [$db findMaster $tie_low]]
dict for {function gate} $gates { lappend members $function [lindex $gate 0] }
lappend members flop $flop_master
set cluster_width 0
set cluster_area 0.0
foreach {function master} $members {
    incr cluster_width [$master getWidth]
    set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cluster_cells [expr {[llength $members] / 2}]

# Cluster count: the block's share of the placed cells of the routed layout, which repair, the
# clock tree and hold buffers grow from the cells in the rows at this step (netlist, tie and tap
# cells) by block(spare_cell_growth), count = share * cells * (1 + growth) / cells per cluster
set cells 0
foreach inst [$design getInsts] {
    if {![[$inst getMaster] isBlock]} { incr cells }
}
set growth [expr {[info exists block(spare_cell_growth)] ? $block(spare_cell_growth) : 0.0}]
set count [expr {max(1, round($block(spare_share) * $cells * (1.0 + $growth) / $cluster_cells))}]
set row_area 0.0
foreach row [$design getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + [$row getSiteCount] * [microns [$site getWidth]] * [microns [$site getHeight]]}]
}

# Sites taken: placed cells (taps and end cells), macros with their halo, blockages and regions.
# Regions are kept for their own groups (the port strip for the port registers).
set halo [expr {round($block(halo) * $dbu)}]
set taken {}
set macros {}
foreach inst [$design getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } else {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach entry $macros { lappend taken [lrange $entry 1 4] }
foreach blockage [$design getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set regions {}
foreach region [$design getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Free stretches of each row, west to east: {x0 x1} in database units
set rows {}
foreach row [$design getRows] {
    set box [$row getBBox]
    set used {}
    foreach area $taken {
        lassign $area x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} { lappend used [list $x0 $x1] }
    }
    set free {}
    set from [$box xMin]
    foreach span [concat [lsort -integer -index 0 $used] [list [list [$box xMax] [$box xMax]]]] {
        lassign $span x0 x1
        if {$x0 > $from} { lappend free [list $from [expr {min($x0, [$box xMax])}]] }
        set from [expr {max($from, $x1)}]
    }
    lappend rows [list $row [$box xMin] [$box yMin] $free]
}

# Grid pitch. Each cluster serves an equal part of the row area A: the north-south pitch is the
# nearest whole number of rows to sqrt(A / count), and the east-west pitch, in whole sites, makes
# up that part. The grid spans the core, centred on it. Each grid cell holds the share of a
# cluster that the rows cover of it. Walking the grid as a snake, up the first column and down the
# next, a cluster is placed where the shares reach one half, and the rest is carried on to the next
# cell, so that cells which rows cover only in part, such as a ring column beside the macros, still
# get clusters, and the count comes out whole.
set share_area [expr {$row_area / $count}]
set pitch_rows [expr {max(1, round(sqrt($share_area) / $tech(row_height)))}]
set pitch_y [expr {$pitch_rows * $tech(row_height)}]
set pitch_sites [expr {max(1, round($share_area / $pitch_y / $tech(site_width)))}]
set pitch_x [expr {$pitch_sites * $tech(site_width)}]
set core [$design getCoreArea]
set site_dbu [expr {round($tech(site_width) * $dbu)}]
set row_dbu [expr {round($tech(row_height) * $dbu)}]
set step_x [expr {$pitch_sites * $site_dbu}]
set step_y [expr {$pitch_rows * $row_dbu}]
set columns [expr {max(1, [$core dx] / $step_x)}]
set lines [expr {max(1, [$core dy] / $step_y)}]
set x_start [expr {[$core xMin] + (([$core dx] - $columns * $step_x) / (2 * $site_dbu)) * $site_dbu}]
set y_start [expr {[$core yMin] + (([$core dy] - $lines * $step_y) / (2 * $row_dbu)) * $row_dbu}]

# Each cluster takes the free stretch of its width nearest its cell's centre, within the cell and
# starting on a site. A centre inside a region moves to the first row north of it first.
set cells_in_order {}
set total_cover 0.0
for {set column 0} {$column < $columns} {incr column} {
    for {set step 0} {$step < $lines} {incr step} {
        set line [expr {$column % 2 ? $lines - 1 - $step : $step}]
        set cell_x0 [expr {$x_start + $column * $step_x}]
        set cell_y0 [expr {$y_start + $line * $step_y}]
        set cell_x1 [expr {$cell_x0 + $step_x}]
        set cell_y1 [expr {$cell_y0 + $step_y}]
        set covered 0.0
        foreach row [$design getRows] {
            set box [$row getBBox]
            set width [expr {min([$box xMax], $cell_x1) - max([$box xMin], $cell_x0)}]
            set height [expr {min([$box yMax], $cell_y1) - max([$box yMin], $cell_y0)}]
            if {$width > 0 && $height > 0} { set covered [expr {$covered + double($width) * $height}] }
        }
        set cover [expr {$covered / (double($step_x) * $step_y)}]
        set total_cover [expr {$total_cover + $cover}]
        lappend cells_in_order [list $cell_x0 $cell_y0 $cell_x1 $cell_y1 $cover]
    }
}

# The grid holds whole cells only, so the shares are scaled to give the count exactly
set scale [expr {$total_cover > 0 ? $count / $total_cover : 0}]
set dropped {}
set moved {}
set clusters {}
set carried 0.0
foreach cell $cells_in_order {
        lassign $cell cell_x0 cell_y0 cell_x1 cell_y1 cover
        set cover [expr {$cover * $scale}]
        set x [expr {($cell_x0 + $cell_x1) / 2}]
        set y [expr {($cell_y0 + $cell_y1) / 2}]
        set point [format "(%.3f, %.3f)" [microns $x] [microns $y]]
        set carried [expr {$carried + $cover}]
        if {$carried < 0.5} {
            if {$cover > 0} { lappend dropped [format "%s, rows over %.0f%% of its cell, %.2f carried on" $point [expr {100 * $cover}] $carried] }
            continue
        }
        set carried [expr {$carried - 1}]
        foreach entry $regions {
            lassign $entry name x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                lappend moved "$point out of $name to y [format %.3f [microns $y1]]"
                set y [expr {$y1 + $row_dbu / 2}]
            }
        }
        set best ""
        set index 0
        foreach entry $rows {
            lassign $entry row row_x row_y free
            if {$row_y < $cell_y0 || $row_y + $row_dbu > $cell_y1} { incr index; continue }
            set dy [expr {abs($row_y + $row_dbu / 2 - $y)}]
            foreach stretch $free {
                lassign $stretch x0 x1
                set x0 [expr {max($x0, $cell_x0)}]
                set x1 [expr {min($x1, $cell_x1)}]
                set low [expr {$row_x + (($x0 - $row_x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
                set high [expr {$row_x + (($x1 - $cluster_width - $row_x) / $site_dbu) * $site_dbu}]
                if {$high < $low} continue
                set start [expr {$row_x + round(($x - $cluster_width / 2.0 - $row_x) / $site_dbu) * $site_dbu}]
                set start [expr {min(max($start, $low), $high)}]
                set distance [expr {abs($start + $cluster_width / 2 - $x) + $dy}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $index $start]
                    set best_distance $distance
                }
            }
            incr index
        }
        if {$best eq ""} {
            lappend dropped "$point, no free stretch of [format %.3f [microns $cluster_width]] um in its cell"
            set carried [expr {$carried + 1}]
            continue
        }
        lassign $best index start
        lassign [lindex $rows $index] row row_x row_y free
        set kept {}
        foreach stretch $free {
            lassign $stretch x0 x1
            if {$start >= $x0 && $start + $cluster_width <= $x1} {
                if {$start > $x0} { lappend kept [list $x0 $start] }
                if {$start + $cluster_width < $x1} { lappend kept [list [expr {$start + $cluster_width}] $x1] }
            } else {
                lappend kept $stretch
            }
        }
        lset rows $index 3 $kept
        lappend clusters [list $row $start $row_y $x $y $best_distance]
}
# Clusters numbered from south to north, west to east
set clusters [lsort -integer -index 4 [lsort -integer -index 1 $clusters]]

# Until the registers are placed and the stitch hangs each spare flop on its nearest ungated leaf,
# the flops share the clock net that a port drives through buffers alone to the most registers
source $::env(FLOW_DIR)/common/clock_tree.tcl
set buffers [concat {*}[lmap name $block(flavours) { set tech(buffers,$name) }]]
set root_loads {}
foreach inst [flip_flops] {
    set net [[$inst findITerm $tech(pin,clock)] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $root_loads $net]} { dict set root_loads $net [expr {[buffered_port $net $buffers] eq "" ? -1 : 0}] }
    if {[dict get $root_loads $net] >= 0} { dict incr root_loads $net }
}
set clock_net ""
dict for {net loads} $root_loads {
    if {$clock_net eq "" || $loads > $clock_loads} { set clock_net $net; set clock_loads $loads }
}
if {$clock_net eq "" || $clock_loads < 1} { error "spares: no register on a clock net that a port drives through buffers alone" }

# Cells and nets. Gate inputs that move the output from the all-ones state (the AND type, the
# buffer, the inverter and XOR) go to tie-high, the rest to tie-low, so that a gate used later with
# fewer inputs keeps the others at the value that leaves the rest in control.
lassign $tech(supply) power ground
set power_net [$design findNet $power]
set ground_net [$design findNet $ground]
set enable [expr {$block(scan_chains) ? [port_net $block(scan_enable)] : ""}]
set record [open $stage_dir/spares.tcl w]
set index 0
set report_clusters {}
foreach cluster $clusters {
    lassign $cluster row x y point_x point_y distance
    set high [odb::dbNet_create $design spare_net_${index}_hi]
    set low [odb::dbNet_create $design spare_net_${index}_lo]
    set names {}
    foreach {function master} $members {
        set inst [odb::dbInst_create $design $master spare_${index}_$function]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER { $iterm connect $power_net }
                GROUND { $iterm connect $ground_net }
            }
        }
        set ties {}
        set output -
        switch $function {
            tiehi { [$inst findITerm $tie_high_pin] connect $high; set output [list $tie_high_pin [$high getName]] }
            tielo { [$inst findITerm $tie_low_pin] connect $low; set output [list $tie_low_pin [$low getName]] }
            flop {
                [$inst findITerm $tech(pin,data)] connect $low
                [$inst findITerm $tech(pin,clock)] connect $clock_net
                lappend ties $tech(pin,data) [$low getName]
                # Until the chains are stitched, the scan input reads the flop's own output, as the
                # scan swap leaves every other flop
                set chain [odb::dbNet_create $design "scan_[$inst getName]_q"]
                [$inst findITerm $tech(pin,scan_out)] connect $chain
                if {$enable ne ""} {
                    [$inst findITerm $tech(pin,scan_enable)] connect $enable
                    [$inst findITerm $tech(pin,scan_in)] connect $chain
                } else {
                    foreach pin [list $tech(pin,scan_enable) $tech(pin,scan_in)] {
                        [$inst findITerm $pin] connect $low
                        lappend ties $pin [$low getName]
                    }
                }
            }
            default {
                lassign [dict get $gates $function] master inputs output_pin column
                set all_ones [lindex $column end]
                set bit 0
                foreach pin $inputs {
                    set flipped [lindex $column [expr {((1 << [llength $inputs]) - 1) ^ (1 << $bit)}]]
                    set net [expr {$flipped != $all_ones ? $high : $low}]
                    [$inst findITerm $pin] connect $net
                    lappend ties $pin [$net getName]
                    incr bit
                }
                set output $output_pin
            }
        }
        set kind [expr {$function eq "flop" ? "flop" : [string match tie* $function] ? "tie" : "gate"}]
        puts $record [list [$inst getName] [$master getName] $x $y [$row getOrient] $kind $ties $output]
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        lappend names "[$inst getName] [$master getName]"
        set x [expr {$x + [$master getWidth]}]
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    lappend report_clusters [list $index [lindex $cluster 1] $y $point_x $point_y $distance $names]
    incr index
}
close $record

# Farthest site from a cluster centre, by Manhattan distance. Along a row the distance is the
# lower envelope of slope-one V shapes, so between two neighbouring centres it peaks where the
# nearest centre from the west meets the nearest from the east, and beyond them at the row ends.
set centres [lsort -integer -index 0 [lmap entry $report_clusters {
    lassign $entry index x y
    list [expr {$x + $cluster_width / 2}] [expr {$y + $row_dbu / 2}] $index
}]]
proc nearest_cluster {x y} {
    set best ""
    foreach centre $::centres {
        lassign $centre cx cy index
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
    }
    return $best
}
set farthest {-1}
set last [expr {[llength $centres] - 1}]
foreach row [$design getRows] {
    set box [$row getBBox]
    set row_y [expr {[$box yMin] + $row_dbu / 2}]
    set first [expr {[$box xMin] + $site_dbu / 2}]
    set final [expr {[$box xMax] - $site_dbu / 2}]
    set west {}
    set low ""
    foreach centre $centres {
        lassign $centre cx cy
        set value [expr {abs($row_y - $cy) - $cx}]
        if {$low eq "" || $value < $low} { set low $value }
        lappend west $low
    }
    set east {}
    set low ""
    foreach centre [lreverse $centres] {
        lassign $centre cx cy
        set value [expr {abs($row_y - $cy) + $cx}]
        if {$low eq "" || $value < $low} { set low $value }
        set east [linsert $east 0 $low]
    }
    set places [list $first $final]
    for {set at 0} {$at < $last} {incr at} {
        set from [expr {max($first, [lindex $centres $at 0])}]
        set to [expr {min($final, [lindex $centres $at+1 0])}]
        if {$from > $to} continue
        set peak [expr {min(max(([lindex $east $at+1] - [lindex $west $at]) / 2, $from), $to)}]
        set site [expr {$first + (($peak - $first) / $site_dbu) * $site_dbu}]
        lappend places $site [expr {min($site + $site_dbu, $final)}]
    }
    foreach x $places {
        set found [nearest_cluster $x $row_y]
        if {[lindex $found 0] > [lindex $farthest 0]} { set farthest [list {*}$found $x $row_y] }
    }
}

# Report
set report [open $stage_dir/reports/spares.txt w]
puts $report [format "cluster: %d cells, %.3f um wide, %.3f um2" $cluster_cells [microns $cluster_width] $cluster_area]
foreach {function master} $members {
    puts $report [format "  %-6s %-24s %.4f um2" $function [$master getName] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]]
}
puts $report [format "count: %d cells in the rows, growth to the routed layout %g, share %g, %d cells a cluster: %d clusters" \
    $cells $growth $block(spare_share) $cluster_cells $count]
puts $report [format "pitch: row area %.1f um2, %.1f um2 a cluster (square root %.2f um): %d rows (%.3f um) by %d sites (%.3f um), grid %d by %d cells" \
    $row_area $share_area [expr {sqrt($share_area)}] $pitch_rows $pitch_y $pitch_sites $pitch_x $columns $lines]
puts $report "clock: spare flops on [$clock_net getName] ($clock_loads registers) until the stitch"
puts $report "grid points inside a region (the port strip): [llength $moved], each moved to the first row north of it"
foreach text $moved { puts $report "moved $text" }
foreach text $dropped { puts $report "no cluster at $text" }
foreach entry $report_clusters {
    lassign $entry index x y point_x point_y distance names
    puts $report [format "cluster %d at (%.3f, %.3f) um, %.3f um from its point (%.3f, %.3f): %s" $index [microns $x] [microns $y] \
        [microns $distance] [microns $point_x] [microns $point_y] [join $names {, }]]
}
set total [llength $report_clusters]
puts $report [format "spares: %d clusters, %d cells, %.2f um2" $total [expr {$total * $cluster_cells}] [expr {$total * $cluster_area}]]
if {$total} {
    lassign $farthest distance index x y
    puts $report [format "farthest site: (%.3f, %.3f) um, %.3f um from the centre of cluster %d" [microns $x] [microns $y] [microns $distance] $index]
}
close $report

# Flow checks
if {!$total} { flow_fail "spares: no cluster placed" }
check_spares $stage_dir/spares.tcl
check_constraints
check_macros $tech(manufacturing_grid)
check_supplies $tech(supply) 0

source $::env(FLOW_DIR)/common/save.tcl
finish_checks $stage_dir
