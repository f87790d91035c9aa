# Floorplan and scan targets on a placed or routed DEF, against the flow's settings (run in openroad)

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }
source $::env(FLOW_DIR)/common/scan.tcl

read_lef $tech(tech_lef)
foreach flavour $block(flavours) { read_lef $tech(cell_lef,$flavour) }
foreach macro $block(macros) { read_lef $tech(macro_dir)/$macro.lef }
read_def $::env(CHECK_DEF)

set design [ord::get_db_block]
set dbu [[$design getTech] getDbUnitsPerMicron]
# A miss whose key stands in signoff/pending is reported as open and does not fail the check;
# a pending row under which nothing fails is stale and fails it.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        set key [lindex [regsub {#.*} $line {}] 0]
        if {$key ne "" && [string first : $key] < 0} { dict set pending $key 0 }
    }
    close $file
}
set failures 0
proc fail {key text} {
    if {[dict exists $::pending $key]} {
        dict incr ::pending $key
        puts "OPEN $text (pending: $key)"
    } else {
        incr ::failures
        puts "FAIL $text"
    }
}
proc pass {text} { puts "pass $text" }
proc microns {value} { expr {$value / double($::dbu)} }
proc box_of {object} {
    set box [$object getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set core [$design getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Utilization: cells, taps and macros over the core. The routed layout is held to the target
# within the tolerance, a placed one to its wider band, because the clock tree and hold repair
# are still to come.
set used 0.0
set macros {}
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set routed 0
foreach net [$design getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
set utilization [expr {$used / ($core_width * $core_height)}]
if {$routed} {
    set low [expr {$block(utilization) - $block(utilization_tolerance)}]
    set high [expr {$block(utilization) + $block(utilization_tolerance)}]
    set stage routed
} else {
    set low [expr {$block(utilization) - $block(utilization_placed_below)}]
    set high [expr {$block(utilization) + $block(utilization_tolerance)}]
    set stage placed
}
set text [format "utilization %.2f%% of the %s layout (%.1f to %.1f%%, target %g%%)" \
    [expr {100 * $utilization}] $stage [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $block(utilization)}]]
if {$utilization < $low || $utilization > $high} { fail floorplan_utilization $text } else { pass $text }

# Aspect: long edges north and south, about 2:1
set aspect [expr {$core_width / $core_height}]
set text [format "aspect %.2f:1 (target %.1f:1)" $aspect $block(aspect)]
if {abs($aspect - $block(aspect)) > 0.2} { fail floorplan_aspect $text } else { pass $text }

# Macros: all of the block's memories, each flush with the north edge or with the halos of the
# macro above it
set text "memories placed: [llength $macros] of [llength [lsearch -all -inline -not [lmap inst [$design getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]]"
if {![llength $macros]} { fail floorplan_macros $text } else { pass $text }
set stacked 0
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set top $core_y1
    foreach other $macros {
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$other ne $inst && $ox0 < $x1 && $x0 < $ox1 && $oy0 >= $y1} { set top [expr {min($top, $oy0 - 2 * $block(halo))}] }
    }
    if {$top - $y1 > 0.1} {
        fail floorplan_macros "[$inst getName] stands [format %.2f [expr {$top - $y1}]] um below the north edge or the macro above it"
    } else {
        incr stacked
    }
}
pass "memories flush with the north edge or stacked: $stacked of [llength $macros]" 

# Orientation and channels: every fakeram has its pins on its west edge, so R0 faces west and
# MY east. The pin face needs its channel and both halos clear of other macros and of the core edge.
set faces 0
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    lassign [box_of $inst] x0 y0 x1 y1
    regsub {\\?/.*} $name {} owner
    set depth ""
    dict for {channel settings} $block(channels) {
        if {$owner in [dict get $settings macros]} { set depth [dict get $settings depth] }
    }
    if {$depth eq ""} { fail floorplan_channels "$name belongs to no channel of the settings"; continue }
    set clear [expr {$depth + 2 * $block(halo)}]
    switch $orient {
        R0 { set face_x $x0; set direction -1 }
        MY { set face_x $x1; set direction 1 }
        default { fail floorplan_channels "$name stands $orient, which turns its pins off the west or east edge"; continue }
    }
    set room [expr {$direction < 0 ? $face_x - $core_x0 : $core_x1 - $face_x}]
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$oy1 <= $y0 || $oy0 >= $y1} continue
        if {$direction < 0 && $ox1 <= $face_x} { set room [expr {min($room, $face_x - $ox1)}] }
        if {$direction > 0 && $ox0 >= $face_x} { set room [expr {min($room, $ox0 - $face_x)}] }
    }
    if {$room + 0.05 < $clear} {
        fail floorplan_channels [format "%s: %.2f um in front of its pins, %.2f needed" $name $room $clear]
    } else {
        incr faces
    }
}
pass "pin faces with a clear channel: $faces of [llength $macros]"

# Halos: no standard cell within the halo of a macro
set intruders 0
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    foreach macro $macros {
        lassign [box_of $macro] mx0 my0 mx1 my1
        if {$x1 > $mx0 - $block(halo) + 0.001 && $x0 < $mx1 + $block(halo) - 0.001 &&
            $y1 > $my0 - $block(halo) + 0.001 && $y0 < $my1 + $block(halo) - 0.001} {
            if {[incr intruders] <= 5} { fail floorplan_halos "[$inst getName] lies within the halo of [$macro getName]" }
        }
    }
}
if {$intruders} { fail floorplan_halos "$intruders cells within macro halos" } else { pass "macro halos clear" }

# Pins: each group on its edge and in order
proc edge_of {bterm} {
    global core_x0 core_y0 core_x1 core_y1
    lassign [box_of $bterm] x0 y0 x1 y1
    set distances [list south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}] west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}]]
    set best ""
    foreach {edge distance} $distances {
        if {$best eq "" || $distance < $least} { set best $edge; set least $distance }
    }
    list $best [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}
set pin_failures 0
set pin_count 0
foreach edge {south north west east} {
    set previous ""
    foreach group $block(pins,$edge) {
        foreach name [pin_names $group] {
            incr pin_count
            set bterm [$design findBTerm $name]
            if {$bterm eq "NULL"} { fail floorplan_pins "no port $name"; incr pin_failures; continue }
            lassign [edge_of $bterm] found x y
            if {$found ne $edge} { fail floorplan_pins "$name on the $found edge, expected $edge"; incr pin_failures; continue }
            set position [expr {$edge in {south north} ? $x : $y}]
            if {$previous ne "" && $position <= $previous} { fail floorplan_pins "$name out of order on the $edge edge"; incr pin_failures }
            set previous $position
        }
    }
}
set text "pins on their edges and in order: [expr {$pin_count - $pin_failures}] of $pin_count"
set signal_ports [llength [lsearch -all -inline -not [lmap bterm [$design getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? "" : $bterm}}] {}]]
if {$pin_count != $signal_ports} { fail floorplan_pins "settings place $pin_count pins, the design has $signal_ports" }
if {$pin_failures} { fail floorplan_pins $text } else { pass $text }

# Port strip: the stream ports' registers inside it, and nothing but them, their buffers and taps.
# The trace runs through any number of buffers, delay cells and inverters, because hold and port
# repair put them on both sides of the one gate that may stand between a port and its register
# (an enable mux on an input, a valid gated by reset on an output).
proc through_repeaters {net forward} {
    set direction [expr {$forward ? "INPUT" : "OUTPUT"}]
    set ends {}
    set ports {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne $direction} continue
            set inst [$iterm getInst]
            if {![is_repeater [$inst getMaster]]} { lappend ends $iterm; continue }
            foreach next [signal_pins $inst [expr {$forward ? "OUTPUT" : "INPUT"}]] {
                if {[$next getNet] ne "NULL"} { lappend nets [$next getNet] }
            }
        }
    }
    list $ends $ports
}

proc data_pin {iterm} {
    expr {[is_register [[$iterm getInst] getMaster]] && [[$iterm getMTerm] getName] eq $::tech(pin,data)}
}

proc cell_name {inst} { return "[$inst getName] ([[$inst getMaster] getName])" }
proc counted {count noun} { return "$count $noun[expr {$count == 1 ? {} : {s}}]" }

# Port registers of one port, and what the trace met that is no port register
proc port_registers {bterm skip} {
    set found {}
    set other {}
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [lindex [through_repeaters [$bterm getNet] 1] 0] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[data_pin $iterm]} {
                if {$inst in $skip} { lappend other "synchronizer stage [$inst getName]" } else { lappend found $inst }
                continue
            }
            if {[is_register $master] || [$master isBlock]} {
                lappend other "pin [[$iterm getMTerm] getName] of [cell_name $inst]"
                continue
            }
            set outputs [signal_pins $inst OUTPUT]
            set loads {}
            set ports {}
            if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lassign [through_repeaters [[lindex $outputs 0] getNet] 1] loads ports
            }
            if {[llength $outputs] == 1 && [llength $loads] == 1 && ![llength $ports] && [data_pin [lindex $loads 0]] &&
                [[lindex $loads 0] getInst] ni $skip} {
                lappend found [[lindex $loads 0] getInst]
                continue
            }
            set behind [lmap load $loads { expr {[data_pin $load] ? [[$load getInst] getName] : [continue]} }]
            set text "gate [cell_name $inst] driving [counted [llength $loads] pin]"
            if {[llength $behind]} { append text ", registers [join [lsort -unique $behind] {, }] behind it" }
            lappend other $text
        }
    } else {
        foreach iterm [lindex [through_repeaters [$bterm getNet] 0] 0] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_register $master]} {
                if {$inst in $skip} { lappend other "synchronizer stage [$inst getName]" } else { lappend found $inst }
                continue
            }
            if {[$master isBlock]} { lappend other "pin [[$iterm getMTerm] getName] of [cell_name $inst]"; continue }
            foreach input [signal_pins $inst INPUT] {
                if {[$input getNet] eq "NULL"} continue
                foreach source [lindex [through_repeaters [$input getNet] 0] 0] {
                    set cell [$source getInst]
                    if {[is_register [$cell getMaster]] && $cell ni $skip} {
                        lappend found $cell
                    } elseif {[is_register [$cell getMaster]]} {
                        lappend other "synchronizer stage [$cell getName] through [cell_name $inst]"
                    } else {
                        lappend other "gate [cell_name $cell] through [cell_name $inst]"
                    }
                }
            }
        }
    }
    list [lsort -unique $found] [lsort -unique $other]
}

set strip_top [expr {$core_y0 + round($block(strip_depth) / $tech(row_height)) * $tech(row_height)}]
set synchronizers [synchronizer_stages [flip_flops] $block(async_inputs)]
set strip_ports [ports_matching $block(strip_ports)]
set port_of {}
set with_registers 0
set without 0
set dead 0
foreach bterm $strip_ports {
    set port [$bterm getName]
    if {[$bterm getNet] eq "NULL"} { fail floorplan_strip "port $port has no net"; incr without; incr dead; continue }
    lassign [port_registers $bterm $synchronizers] found other
    foreach inst $found {
        if {![dict exists $port_of $inst]} { dict set port_of $inst $port }
    }
    if {[llength $found]} {
        incr with_registers
        if {[llength $other]} { puts "port $port: [counted [llength $found] {port register}], and not counted: [join $other {; }]" }
    } elseif {[llength $other]} {
        incr without
        puts "port $port: no port register, reaches [join $other {; }]"
    } else {
        incr without
        incr dead
        fail floorplan_strip "port $port reaches no register and no gate"
    }
}
set registers [dict size $port_of]
set outside 0
dict for {inst port} $port_of {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$y1 > $strip_top + 0.01} {
        if {[incr outside] <= 5} {
            fail floorplan_strip [format "port register %s lies outside the strip (port %s, top at %.3f um, strip up to %.3f um)" \
                [$inst getName] $port $y1 $strip_top]
        }
    }
}
if {![llength $strip_ports]} { fail floorplan_strip "no port matches $block(strip_ports)" }
set strangers 0
set group [$design findGroup port_strip]
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [box_of $inst] x0 y0 x1 y1
    if {$y0 >= $strip_top - 0.01} continue
    if {$group ne "NULL" && [$inst getGroup] eq $group} continue
    if {[is_repeater $master]} continue
    if {[incr strangers] <= 5} { fail floorplan_strip "[$inst getName] ([$master getName]) is logic inside the port strip" }
}
if {!$registers} { fail floorplan_strip "no port registers found" }
set text "port strip: [counted $registers {port register}] found from $with_registers of [llength $strip_ports] ports,\
 [expr {$registers - $outside}] inside and $outside outside; not found for [counted $without port] (listed); [counted $strangers {other cell}] inside"
if {$outside || $strangers || $dead || !$registers} { fail floorplan_strip $text } else { pass $text }

# Scan: the chains traced back from each scan output to its scan input
set on_chain {}
set chains 0
set most [llength [$design getInsts]]
for {set index 0} {$index < $block(scan_chains)} {incr index} {
    set out [$design findBTerm "$block(scan_out)\[$index\]"]
    set in_net [[$design findBTerm "$block(scan_in)\[$index\]"] getNet]
    set net [$out getNet]
    set length 0
    set clocks {}
    while {$net ne "NULL" && $net ne $in_net && $length <= $most} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[is_repeater [$driver getMaster]]} {
            foreach iterm [$driver getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
            }
            continue
        }
        if {[$driver findITerm $tech(pin,scan_in)] eq "NULL"} break
        incr length
        dict set on_chain $driver 1
        dict set clocks [clock_source $driver] 1
        set net [[$driver findITerm $tech(pin,scan_in)] getNet]
    }
    if {$net ne $in_net || !$length} {
        fail floorplan_scan "chain $index does not run from its scan input to its scan output"
        continue
    }
    set clocks [dict keys $clocks]
    if {$index == $block(scan_chains) - 1} {
        if {$clocks ne [list $block(scan_own_chain)]} { fail floorplan_scan "chain $index holds clocks $clocks, expected $block(scan_own_chain) alone" }
    } elseif {$block(scan_own_chain) in $clocks} {
        fail floorplan_scan "chain $index holds $block(scan_own_chain) flops"
    }
    incr chains
    puts "chain $index: $length flops on $clocks"
}
set scan_flops [llength [scan_registers]]
set text "scan: $chains of $block(scan_chains) chains, [dict size $on_chain] of $scan_flops scan flops on them"
if {$chains != $block(scan_chains) || [dict size $on_chain] != $scan_flops} { fail floorplan_scan $text } else { pass $text }

# Routing layers: signals within M1 to the specification's top layer, supply on the top two
set limits [open signoff/$block(top).limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer] || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply]} {
    fail floorplan_layers "no routing layers in signoff/$block(top).limits.toml"
} else {
    set tech_db [$design getTech]
    lassign $block(signal_layers) low high
    set low_level [[$tech_db findLayer $low] getRoutingLevel]
    set text "signal layers $low to $high, limit M1 to $top_layer; supply $block(supply_layers), limit up to $top_supply"
    if {$low_level < 1 || $high ne $top_layer || [lindex $block(supply_layers) end] ne $top_supply} { fail floorplan_layers $text } else { pass $text }
}

dict for {key count} $pending {
    if {[string match floorplan_* $key] && !$count} {
        incr failures
        puts "FAIL signoff/pending lists $key, which no longer fails"
    }
}
if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: [expr {[llength [lsearch -all [dict values $pending] {[1-9]*}]] ? {OPEN} : {PASS}}]"
