# Functional ECO: the fan-in cones of the changed registers of a new netlist, copied into a routed
# design, placed beside their loads and routed incrementally. Everything else stays as it is.

set hold_timing 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(FLOW_DIR)/common/propagate.tcl
source $::env(FLOW_DIR)/common/eco_procs.tcl

# The whole encoded wire of each routed net, so that any change of a segment, via or point shows,
# and not only a change of length or segment count
proc wire_encodings {} {
    set encodings {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set data {}
        for {set index 0} {$index < [$wire length]} {incr index} { lappend data [$wire getOpcode $index] [$wire getCoord $index] }
        dict set encodings [$net getName] [join $data]
    }
    return $encodings
}

set started [clock seconds]
set block(feco_changed) {}
source $::env(BLOCK_DIR)/eco.tcl
source $::env(ECO_DIR)/eco.tcl
set design [ord::get_db_block]
set dbu [[$design getTech] getDbUnitsPerMicron]
if {![llength $block(feco_changed)]} { error "functional ECO: $::env(ECO_DIR)/eco.tcl names no changed register (block(feco_changed))" }

# Cones of the new netlist
set lefs [list $tech(tech_lef)]
foreach flavour $block(flavours) { lappend lefs $tech(cell_lef,$flavour) }
foreach macro $block(macros) { lappend lefs [macro_lef $macro] }
set command [list python3 $::env(FLOW_DIR)/common/functional_eco.py --netlist $::env(NETLIST) \
    --data-pin $tech(pin,data) --out $stage_dir/cones.tcl]
foreach lef $lefs { lappend command --lef $lef }
foreach pattern $block(feco_changed) { lappend command --changed $pattern }
if {[catch {exec {*}$command 2>@1} output]} { error "functional ECO: cone extraction stopped: $output" }
puts $output
source $stage_dir/cones.tcl

# Registers of the start by their names in synthesis, which end before a '$'. The database
# escapes the hierarchy's slashes and the brackets of bits.
proc plain_name {name} { string map [list \\ {}] $name }
proc database_name {name} { string map [list / \\/ \[ \\\[ \] \\\]] $name }
set start_registers [dict create]
foreach inst [flip_flops] {
    dict set start_registers [lindex [split [plain_name [$inst getName]] \$] 0] $inst
}
set new_registers {}
foreach base $feco(changed) {
    if {![dict exists $start_registers $base]} { lappend new_registers $base }
}
foreach base [dict keys $start_registers] {
    if {$base ni $feco(registers) && $base ni $feco(changed)} { error "functional ECO: register $base of the start is not in the new netlist, and not listed" }
}
foreach base $feco(registers) {
    if {![dict exists $start_registers $base] && $base ni $feco(changed)} { error "functional ECO: new register $base is not listed as changed" }
}
foreach base $new_registers {
    if {[llength $feco(outside_readers,$base)]} {
        error "functional ECO: new register $base is read by unlisted logic: [join $feco(outside_readers,$base) {, }]"
    }
}

# Timing of the start as routed
extract_routes $stage_dir/$block(top).spef
set timing_before [timing_figures]
report_timing_summary $stage_dir/reports/timing_before.txt 0 0

set before [layout_snapshot]
set wires_before [wire_signatures]
set encodings_before [wire_encodings]
global_route -start_incremental

# The start's cones: each changed data pin lets go of its net, and gates that then drive nothing
# are swept, back to registers, memories and ports
proc sweep {names} {
    set removed {}
    while {[llength $names]} {
        set net [[ord::get_db_block] findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} continue
        set driver ""
        set readers 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } else { incr readers }
        }
        if {$readers} continue
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set master [$driver getMaster]
        if {[is_register $master] || [$master isBlock]} continue
        set busy 0
        foreach output [signal_pins $driver OUTPUT] {
            set other [$output getNet]
            if {$other eq "NULL" || $other eq $net} continue
            foreach iterm [$other getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { set busy 1 }
            }
            if {[llength [$other getBTerms]]} { set busy 1 }
        }
        if {$busy} continue
        set inputs {}
        foreach input [signal_pins $driver INPUT] {
            if {[$input getNet] ne "NULL"} { lappend inputs [[$input getNet] getName] }
        }
        lappend removed [list [$driver getName] [$master getName]]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend names {*}$inputs
    }
    return $removed
}

set released {}
foreach base $feco(changed) {
    if {$base in $new_registers} continue
    set iterm [[dict get $start_registers $base] findITerm $tech(pin,data)]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} { lappend released [$net getName] }
}
set swept [sweep $released]

# The new netlist's cones. A leaf is a register's or memory's output pin of the start, an input
# port (behind its port buffer), or a constant from a tie cell.
proc port_leaf {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "functional ECO: no port $name" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [is_repeater [[[lindex $loads 0] getInst] getMaster]]} {
        return [[lindex [signal_pins [[lindex $loads 0] getInst] OUTPUT] 0] getNet]
    }
    return $net
}

set created_nets [dict create]
proc cone_net {name} {
    global created_nets
    if {![dict exists $created_nets $name]} {
        dict set created_nets $name [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [dict get $created_nets $name]
}

set ties 0
proc leaf_net {reference} {
    global start_registers tech block ties
    set design [ord::get_db_block]
    switch [lindex $reference 0] {
        net { return [cone_net [lindex $reference 1]] }
        port { return [port_leaf [lindex $reference 1]] }
        pin {
            lassign $reference kind name pin
            if {[dict exists $start_registers $name]} {
                set inst [dict get $start_registers $name]
            } else {
                set inst [$design findInst [database_name $name]]
            }
            if {$inst eq "NULL"} { error "functional ECO: no cell $name for a leaf of the cones" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [cone_net feco_net_[string map {/ _ \[ _ \] _ \$ _} $name]_$pin]
                [$inst findITerm $pin] connect $net
            }
            return $net
        }
        constant {
            set kind [expr {[lindex $reference 1] ? "tie_high" : "tie_low"}]
            lassign [lindex $tech($kind,$block(main_flavour)) 0] master pin
            set inst [odb::dbInst_create $design [[ord::get_db] findMaster $master] feco_tie_$ties]
            set net [cone_net feco_net_tie_$ties]
            [$inst findITerm $pin] connect $net
            incr ties
            return $net
        }
    }
    error "functional ECO: leaf reference $reference not understood"
}

set added {}
foreach base $new_registers {
    set entry $feco(register,$base)
    set master [lindex $entry 0]
    if {[dict exists $tech(scan_twins) $master]} { set master [dict get $tech(scan_twins) $master] }
    set inst [odb::dbInst_create $design [[ord::get_db] findMaster $master] [database_name $feco(name,$base)]]
    dict set start_registers $base $inst
    foreach connection [lrange $entry 1 end] {
        lassign $connection pin kind net
        if {$kind eq "output"} { [$inst findITerm $pin] connect [cone_net feco_net_[string map {/ _ \[ _ \] _} $base]_$pin] }
    }
    lappend added $inst
}
foreach gate $feco(gates) {
    set entry $feco(gate,$gate)
    set inst [odb::dbInst_create $design [[ord::get_db] findMaster [lindex $entry 0]] $gate]
    foreach connection [lrange $entry 1 end] {
        set pin [lindex $connection 0]
        if {[lindex $connection 1] eq "net" && [lindex $connection 2] eq ""} continue
        [$inst findITerm $pin] connect [leaf_net [lrange $connection 1 end]]
    }
    lappend added $inst
}
foreach base $feco(changed) {
    set inst [dict get $start_registers $base]
    foreach connection [lrange $feco(register,$base) 1 end] {
        lassign $connection pin kind
        if {$pin ne $tech(pin,data)} continue
        [$inst findITerm $pin] connect [leaf_net [lrange $connection 1 end]]
    }
}
foreach inst [$design getInsts] {
    if {[string match feco_tie_* [$inst getName]]} { lappend added $inst }
}

# Places beside the connected pins: each new cell goes to the mean of the start's pins it
# connects, then of its new neighbours too, a few times over
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set new_names [dict create]
foreach inst $added { dict set new_names [$inst getName] 1 }
set position [dict create]
set neighbours [dict create]
foreach inst $added {
    set fixed {}
    set movable {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[dict exists $new_names [$cell getName]]} { lappend movable [$cell getName] } else { lappend fixed [pin_centre $other] }
        }
    }
    dict set neighbours [$inst getName] [list $fixed $movable]
}
set die [$design getCoreArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        lassign [dict get $neighbours [$inst getName]] fixed movable
        set points $fixed
        foreach name $movable { if {[dict exists $position $name]} { lappend points [dict get $position $name] } }
        if {![llength $points]} { set points [list $centre] }
        set x 0.0
        set y 0.0
        foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
        dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# The new registers join a scan chain after the nearest scan register that is no synchronizer
# stage, in no group, and clocked from the same port through buffers and inverters alone, and
# take its clock and scan enable nets. A register behind a clock gate would clock the new one
# only when its gate opens.
proc ungated_clock {inst} {
    set net [[$inst findITerm $::tech(pin,clock)] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_repeater [$driver getMaster]]} { return "" }
        set net [[lindex [signal_pins $driver INPUT] 0] getNet]
    }
    return ""
}

set synchronizers [synchronizer_stages [flip_flops] $block(async_inputs)]
set stitched {}
foreach base $new_registers {
    set inst [dict get $start_registers $base]
    set clock_port ""
    foreach connection [lrange $feco(register,$base) 1 end] {
        lassign $connection pin kind net
        if {$pin eq $tech(pin,clock)} { set clock_port $net }
    }
    if {$clock_port eq ""} { error "functional ECO: new register $base has no clock port in the new netlist" }
    lassign [dict get $position [$inst getName]] x y
    set best ""
    set best_distance 0
    foreach other [scan_registers] {
        if {$other eq $inst || [dict exists $new_names [$other getName]] || $other in $synchronizers} continue
        if {[$other getGroup] ne "NULL"} continue
        set scan_net [[$other findITerm $tech(pin,scan_out)] getNet]
        if {$scan_net eq "NULL"} continue
        set successors [lmap iterm [$scan_net getITerms] { expr {[[$iterm getMTerm] getName] eq $tech(pin,scan_in) ? $iterm : [continue]} }]
        if {[llength $successors] != 1} continue
        if {[ungated_clock $other] ne $clock_port} continue
        lassign [location $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
            set best_successor [lindex $successors 0]
        }
    }
    if {$best eq ""} { error "functional ECO: no scan register on $clock_port to stitch $base after" }
    [$inst findITerm $tech(pin,clock)] connect [[$best findITerm $tech(pin,clock)] getNet]
    [$inst findITerm $tech(pin,scan_enable)] connect [[$best findITerm $tech(pin,scan_enable)] getNet]
    set successor_inst [$best_successor getInst]
    $best_successor disconnect
    $best_successor connect [[$inst findITerm $tech(pin,scan_out)] getNet]
    [$inst findITerm $tech(pin,scan_in)] connect [[$best findITerm $tech(pin,scan_out)] getNet]
    lappend stitched [list $base [$best getName] [$successor_inst getName] [expr {$best_distance / double($dbu)}]]
}

# Legal places: every start cell is locked while the new ones are legalized, with the fill taken
# out and put back in the gaps after routing
remove_fillers
foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    $inst setOrient R0
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$design getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $held { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
check_placement -verbose

# Incremental routing of every net whose pins changed
set after [layout_snapshot]
set changes [layout_changes $before $after]
set nets [touched_nets $before $after $changes]
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set blockages [pin_face_blockages]
lassign $block(signal_layers) bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $stage_dir/reports/route_drc.rpt -verbose 1
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
set rewired 0
dict for {name signature} [wire_signatures] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} { incr rewired }
}

# Every net whose wiring differs from the start's, added and deleted nets included, which is what
# the sign-off's frozen figure nets_rerouted counts. The rerouted list holds only the nets on changed
# cells, so the neighbours that detailed routing moved and the nets deleted in the sweep are listed
# apart.
set encodings_after [wire_encodings]
set rerouted_names [dict create]
foreach net $nets { dict set rerouted_names [$net getName] 1 }
set changed_from_start 0
set rewired_names {}
set deleted_names {}
foreach name [lsort -unique [concat [dict keys $encodings_before] [dict keys $encodings_after]]] {
    set old [expr {[dict exists $encodings_before $name] ? [dict get $encodings_before $name] : ""}]
    set new [expr {[dict exists $encodings_after $name] ? [dict get $encodings_after $name] : ""}]
    if {$old eq $new} continue
    incr changed_from_start
    if {[$design findNet $name] eq "NULL"} {
        lappend deleted_names $name
    } elseif {![dict exists $rerouted_names $name]} {
        lappend rewired_names $name
    }
}

# Fill and supplies
check_flavour_share $stage_dir/reports/flavours.txt
filler_placement [concat {*}[lmap flavour $block(flavours) { set tech(filler,$flavour) }]]
lassign $tech(supply) power ground
add_global_connection -net $power -pin_pattern "^${power}$" -power
add_global_connection -net $ground -pin_pattern "^${ground}$" -ground
global_connect
check_placement -verbose
check_macros $tech(manufacturing_grid)
check_supplies $tech(supply)

source $::env(FLOW_DIR)/common/save.tcl

# The router's own check, antennas, and timing on the new routes
detailed_route -check_only -output_drc $stage_dir/reports/route_check.rpt
set violations 0
set file [open $stage_dir/reports/route_check.rpt]
foreach line [split [read $file] \n] { if {[string match "violation type:*" $line]} { incr violations } }
close $file
set antennas [check_antennas -report_file $stage_dir/reports/antenna.txt]
extract_routes $stage_dir/$block(top).spef
set timing_after [timing_figures]
report_timing_summary $stage_dir/reports/timing.txt 0 0
report_clock_arrivals $stage_dir/reports/clock.txt {}
report_paths $stage_dir/reports/paths.txt $stage_dir/reports/hold_paths.txt

# Scan chains as stitched now, in the scan stage's report format, from each scan input port
# through scan inputs and repeaters to its scan output port
proc trace_chain {index} {
    global block tech
    set design [ord::get_db_block]
    set net [[$design findBTerm "$block(scan_in)\[$index\]"] getNet]
    set flops {}
    for {set steps 0} {$steps < 100000} {incr steps} {
        # the scan input or the chain's output port behind this net and its repeaters
        set found {}
        set queue [list $net]
        for {set depth 0} {[llength $queue] && $depth < 12} {incr depth} {
            set next_queue {}
            foreach wire $queue {
                foreach bterm [$wire getBTerms] {
                    if {[$bterm getName] eq "$block(scan_out)\[$index\]"} { lappend found port }
                }
                foreach iterm [$wire getITerms] {
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq $tech(pin,scan_in)} {
                        lappend found $inst
                    } elseif {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_repeater [$inst getMaster]]} {
                        set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
                        if {$output ne "NULL"} { lappend next_queue $output }
                    }
                }
            }
            set queue $next_queue
        }
        if {[llength $found] != 1} {
            error "functional ECO: chain $index after net [$net getName] goes on to [llength $found] scan inputs or ports"
        }
        if {$found eq "port"} { return $flops }
        lappend flops $found
        set net [[$found findITerm $tech(pin,scan_out)] getNet]
    }
    error "functional ECO: chain $index does not end"
}
set report [open $stage_dir/reports/scan.txt w]
set chain_lengths {}
for {set index 0} {$index < $block(scan_chains)} {incr index} {
    set chain [trace_chain $index]
    lappend chain_lengths [llength $chain]
    puts $report "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
close $report

# Region of the new cells, for the picture
set xs {}
set ys {}
foreach inst $added {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [expr {5.0 * $dbu}]
set region [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
set file [open $stage_dir/reports/region.txt w]
puts $file $region
close $file

# Change report
set report [open $stage_dir/reports/functional_eco.txt w]
puts $report "functional ECO of $::env(INPUT_DB) to $::env(NETLIST)"
puts $report "changed registers: [llength $feco(changed)] ([llength $new_registers] new)"
foreach base $feco(changed) { puts $report "  register $base[expr {$base in $new_registers ? { (new)} : {}}]" }
foreach entry $stitched {
    lassign $entry base previous next distance
    puts $report [format "  scan: %s after %s, before %s (%.1f um apart)" $base $previous $next $distance]
}
puts $report "  scan chain lengths: [join $chain_lengths {, }]"
set counts [dict create]
foreach kind {added removed resized moved connected} { dict set counts $kind [llength [dict get $changes $kind]] }
puts $report ""
puts $report [format "%-40s %6d" "cells added" [dict get $counts added]]
puts $report [format "%-40s %6d" "cells removed" [dict get $counts removed]]
puts $report [format "%-40s %6d" "cells resized" [dict get $counts resized]]
puts $report [format "%-40s %6d" "cells moved" [dict get $counts moved]]
puts $report [format "%-40s %6d" "cells connected anew" [dict get $counts connected]]
puts $report [format "%-40s %6d" "nets rerouted" [llength $nets]]
puts $report [format "%-40s %6d" "nets with new wires" $rewired]
puts $report [format "%-40s %6d" "other nets with new wires" [llength $rewired_names]]
puts $report [format "%-40s %6d" "nets deleted" [llength $deleted_names]]
puts $report [format "%-40s %6d" "nets changed against the start" $changed_from_start]
puts $report ""
puts $report [format "%-28s %10s %10s %10s %10s" "Timing (ps)" "WNS before" "WNS after" "TNS before" "TNS after"]
foreach mode $block(modes) {
    set rows [list "$mode $block(setup_corner) setup"]
    foreach corner $block(hold_corners) { lappend rows "$mode $corner hold" }
    foreach row $rows {
        lassign [dict get $timing_before $row] wns_before tns_before
        lassign [dict get $timing_after $row] wns_after tns_after
        puts $report [format "%-28s %10.1f %10.1f %10.1f %10.1f" $row $wns_before $wns_after $tns_before $tns_after]
    }
}
puts $report ""
foreach limit {slew capacitance fanout} {
    puts $report [format "%-28s %10d %10d" "$limit violations" [dict get $timing_before $limit] [dict get $timing_after $limit]]
}
puts $report ""
puts $report "router violations $violations, antenna violations $antennas"
puts $report [format "region of the new cells: %.2f %.2f %.2f %.2f um" {*}$region]
puts $report "run time [expr {[clock seconds] - $started}] s"
puts $report ""
foreach kind {added removed resized moved connected} {
    foreach name [dict get $changes $kind] {
        set entry [expr {$kind eq "removed" ? [dict get $before $name] : [dict get $after $name]}]
        puts $report "$kind $name [lindex $entry 0]"
    }
}
foreach net $nets { puts $report "rerouted [$net getName]" }
foreach name $rewired_names { puts $report "rewired $name" }
foreach name $deleted_names { puts $report "deleted $name" }
close $report

if {$violations} { flow_fail "$violations markers in the router's check" }
if {$antennas} { flow_fail "$antennas antenna violations" }
if {[dict get $counts moved]} { flow_fail "[dict get $counts moved] cells of the start moved" }
check_constraints
finish_checks $stage_dir
