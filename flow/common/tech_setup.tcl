# Technology set-up: cell lists, layer RC and stage margins from the installed kit

set kit_name $::env(KIT)
source $::env(FLOW_DIR)/kits/$kit_name.tcl
set out $::env(TECH_DIR)
file mkdir $out

# Libraries
set tech_lines [list "set tech(name) $kit(name)" "set tech(platform) $kit(platform)" \
    "set tech(tech_lef) $kit(tech_lef)" "set tech(site) $kit(site)" "set tech(tracks) $kit(tracks)" \
    "set tech(macro_dir) $kit(macro_dir)" "set tech(macro_lib_dir) $kit(macro_lib_dir)" \
    [list set tech(flavours) $kit(flavours)] [list set tech(corners) $kit(corners)] \
    [list set tech(supply) $kit(supply)] "set tech(tap_rule_um) $kit(tap_rule_um)" \
    "set tech(manufacturing_grid) $kit(manufacturing_grid)" "set tech(rc_rules) $kit(rc_rules)" \
    "set tech(rc_cover_pitches) $kit(rc_cover_pitches)" "set tech(rc_cover_widths) $kit(rc_cover_widths)"]
foreach key {clock data outputs scan_in scan_enable scan_out} {
    lappend tech_lines [list set tech(pin,$key) $kit(pin,$key)]
}
foreach corner $kit(corners) {
    lappend tech_lines "set tech(role,$corner) $kit(role,$corner)" "set tech(voltage,$corner) $kit(voltage,$corner)"
}
foreach flavour $kit(flavours) {
    lappend tech_lines "set tech(suffix,$flavour) $kit(suffix,$flavour)" "set tech(cell_lef,$flavour) $kit(cell_lef,$flavour)"
    foreach corner $kit(corners) {
        lappend tech_lines [list set tech(libs,$flavour,$corner) [kit_libs $flavour $corner]]
    }
}

read_lef $kit(tech_lef)
foreach flavour $kit(flavours) { read_lef $kit(cell_lef,$flavour) }
foreach flavour $kit(flavours) {
    foreach file [kit_libs $flavour [lindex $kit(corners) 0]] { read_liberty $file }
}
set db [ord::get_db]
set tech [$db getTech]
set site NULL
foreach lib [$db getLibs] {
    if {$site eq "NULL"} { set site [$lib findSite $kit(site)] }
}
if {$site eq "NULL"} { error "tech: site $kit(site) not found" }
lappend tech_lines "set tech(row_height) [expr {[$site getHeight] / double([$tech getDbUnitsPerMicron])}]"
lappend tech_lines "set tech(site_width) [expr {[$site getWidth] / double([$tech getDbUnitsPerMicron])}]"

set file [open $out/tech.tcl w]
puts $file [join $tech_lines \n]
close $file

# Don't-use: the platform's own list, read from its configuration
set dont_use {}
set config [open $kit(platform_config)]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> words]} {
        lappend dont_use {*}[regsub {#.*} $words {}]
    }
}
close $config
if {![llength $dont_use]} { error "tech: no DONT_USE_CELLS in $kit(platform_config)" }

# Pins of a Liberty cell, less internal state pins
proc cell_pins {cell} {
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {![regexp {^I?Q+N*$} $name] || $name in $::kit(pin,outputs)} { lappend pins $name }
    }
    return [lsort $pins]
}

# Flip-flops and their scan twins of the same edge and outputs. A flop without a twin is barred,
# unless it has an asynchronous set or reset, which no scan flop of the kit has.
set flops {}
set scan_flops {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    set pins [cell_pins $cell]
    if {$kit(pin,clock) ni $pins || $kit(pin,data) ni $pins} continue
    if {$kit(pin,scan_enable) in $pins && $kit(pin,scan_in) in $pins} {
        lappend scan_flops $name
    } elseif {[regexp $kit(flop_pattern) $name]} {
        lappend flops $name
    }
}
set twins {}
set unscannable {}
foreach flop $flops {
    set pins [cell_pins [get_lib_cells */$flop]]
    set edge [kit_flop_edge $flop]
    set suffix [lindex [split $flop _] end]
    set best ""
    foreach scan $scan_flops {
        if {[kit_flop_edge $scan] ne $edge || [lindex [split $scan _] end] ne $suffix} continue
        set scan_pins [lmap pin [cell_pins [get_lib_cells */$scan]] {
            expr {$pin in [list $kit(pin,scan_in) $kit(pin,scan_enable)] ? [continue] : $pin}
        }]
        if {$scan_pins ne $pins} continue
        # Same drive strength first, else the smallest twin
        set area [get_property [get_lib_cells */$scan] area]
        set drive ""
        regexp {x\d+} $flop drive
        if {$drive ne "" && [string match *$drive* $scan]} { set area 0 }
        if {$best eq "" || $area < $best_area} { set best $scan; set best_area $area }
    }
    if {$best ne ""} {
        dict set twins $flop $best
    } elseif {[llength [lsearch -all -regexp $pins {^(RESETN|SETN)$}]]} {
        lappend unscannable $flop
    } else {
        lappend dont_use $flop
    }
}

# Physical and special cells from the LEF classes
proc output_pin {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "SIGNAL"} { return [$term getName] }
    }
    error "tech: [$master getName] has no signal pin"
}
foreach flavour $kit(flavours) {
    foreach key {tap filler decap tie_high tie_low} { set found($key,$flavour) {} }
}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set flavour ""
        foreach candidate $kit(flavours) {
            if {[string match *_$kit(suffix,$candidate) $name]} { set flavour $candidate }
        }
        if {$flavour eq ""} continue
        switch [$master getType] {
            CORE_WELLTAP { if {[regexp $kit(tap_pattern) $name]} { lappend found(tap,$flavour) $name } }
            CORE_SPACER {
                if {[regexp $kit(decap_pattern) $name]} { lappend found(decap,$flavour) $name } else { lappend found(filler,$flavour) $name }
            }
            CORE_TIEHIGH { lappend found(tie_high,$flavour) [list $name [output_pin $master]] }
            CORE_TIELOW { lappend found(tie_low,$flavour) [list $name [output_pin $master]] }
        }
    }
}

# Buffers. Clock buffers span 1.3 to 4.5 times the smallest buffer's area. Hold cells are the
# smallest buffers and the delay cells, which the platform bars from ordinary use.
proc barred {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}
foreach flavour $kit(flavours) {
    set buffers {}
    set inverters {}
    foreach cell [get_lib_cells *_$kit(suffix,$flavour)] {
        set name [get_name $cell]
        if {![string match *_$kit(suffix,$flavour) $name]} continue
        if {[$cell is_buffer]} { lappend buffers [list $name [get_property $cell area]] }
        if {[$cell is_inverter]} { lappend inverters [list $name [get_property $cell area]] }
    }
    set usable [lsort -real -index 1 [lsearch -all -inline -not -regexp $buffers $kit(delay_pattern)]]
    set usable [lmap entry $usable { expr {[barred [lindex $entry 0] $dont_use] ? [continue] : $entry} }]
    set smallest [lindex $usable 0 1]
    set clock_buffers {}
    set hold_buffers {}
    foreach entry $usable {
        lassign $entry name area
        if {$area >= 1.3 * $smallest && $area <= 4.5 * $smallest} { lappend clock_buffers $name }
        if {$area <= 1.25 * $smallest} { lappend hold_buffers $name }
    }
    foreach entry [lsort -real -index 1 $buffers] {
        if {[regexp $kit(delay_pattern) [lindex $entry 0]]} { lappend hold_buffers [lindex $entry 0] }
    }
    set clock_inverters {}
    foreach entry [lsort -real -index 1 $inverters] {
        if {[regexp $kit(clock_inverter_pattern) [lindex $entry 0]]} { lappend clock_inverters [lindex $entry 0] }
    }
    set found(buffers,$flavour) [lmap entry [lsort -real -index 1 $buffers] { lindex $entry 0 }]
    set found(inverters,$flavour) [lmap entry [lsort -real -index 1 $inverters] { lindex $entry 0 }]
    set found(clock_buffers,$flavour) $clock_buffers
    set found(clock_inverters,$flavour) $clock_inverters
    set found(hold_buffers,$flavour) $hold_buffers
    set found(smallest_buffer,$flavour) [lindex $usable 0 0]
}

set file [open $out/cells.tcl w]
puts $file [list set tech(dont_use) [lsort -unique $dont_use]]
puts $file [list set tech(scan_twins) $twins]
puts $file [list set tech(unscannable) [lsort $unscannable]]
foreach flavour $kit(flavours) {
    foreach key {tap filler decap tie_high tie_low buffers inverters clock_buffers clock_inverters hold_buffers smallest_buffer} {
        if {![llength $found($key,$flavour)]} { error "tech: no $key cell in $flavour" }
        puts $file [list set tech($key,$flavour) $found($key,$flavour)]
    }
}
close $file

# Layer RC from the extraction rules, for each signal layer in the surroundings that the extraction
# sees around it in every block of the library. Same-layer neighbours are one free track away on
# each side, because a layer that routes without overflow is about half full. A layer between two
# signal layers lies over and under routed metal. The extraction reads routed shapes only, never
# the cells' own metal, so the lowest signal layer lies over the substrate, and beside the grid's
# follow-pin rails on the tracks next to a row edge. The top signal layer has no routed metal above.
set rules [open $kit(rc_rules)]
set text [read $rules]
close $rules

proc rules_table {text header} {
    set rows {}
    set start [string first "\n$header\n" $text]
    if {$start < 0} { return $rows }
    set end [string first "END DIST" $text $start]
    set lines [split [string trim [string range $text $start [expr {$end - 1}]]] \n]
    if {![regexp {^DIST count (\d+) width} [lindex $lines 1] -> count]} { error "tech: no DIST line under $header" }
    foreach line [lrange $lines 2 end] { lappend rows [lrange $line 0 3] }
    if {[llength $rows] != $count} { error "tech: $header has [llength $rows] rows, not $count" }
    return $rows
}

# Coupling plus fringe at a spacing, linear between the rows, the last row beyond them
proc side_capacitance {rows spacing} {
    lassign [lindex $rows 0] last_distance coupling fringe
    set last_value [expr {$coupling + $fringe}]
    if {$spacing <= $last_distance} { return $last_value }
    foreach row [lrange $rows 1 end] {
        lassign $row distance coupling fringe
        set value [expr {$coupling + $fringe}]
        if {$spacing <= $distance} {
            return [expr {$last_value + ($value - $last_value) * ($spacing - $last_distance) / ($distance - $last_distance)}]
        }
        set last_distance $distance
        set last_value $value
    }
    return $last_value
}

# Routed density of a block, read from its global route (flow/common/route_density.tcl)
if {[info exists ::env(ROUTE_DENSITY)]} {
    source $::env(ROUTE_DENSITY)
    if {![array exists density]} { error "tech: no density in $::env(ROUTE_DENSITY)" }
}

# Side capacitance with the nearest wire on the same layer k tracks away at chance p(1-p)^(k-1),
# each track beside held by another wire at chance p, and no wire within the table beyond
proc expected_side {rows pitch width chance} {
    set last [lindex $rows end 0]
    set side 0.0
    set open 1.0
    for {set k 1} {$k * $pitch - $width <= $last + 1e-9} {incr k} {
        set side [expr {$side + $open * $chance * [side_capacitance $rows [expr {$k * $pitch - $width}]]}]
        set open [expr {$open * (1 - $chance)}]
    }
    expr {$side + $open * [side_capacitance $rows $last]}
}

# Wire capacitance of a layer at its density: the rules' tables for each nearest metal below and
# above, mixed by their share of the layer's wire. On the lowest layer a rail replaces one side's
# neighbour on its share of the tracks.
proc density_capacitance {text name level pitch width rail} {
    global density kit
    lassign $rail rail_share rail_spacing
    set capacitance 0.0
    set shares 0.0
    foreach key [array names density $name,cover,*] {
        lassign [lrange [split $key ,] 2 3] below above
        if {$below && $above} {
            set header "Metal $level OVER $below UNDER $above"
        } elseif {$above} {
            set header "Metal $level UNDER $above"
        } else {
            set header "Metal $level OVER $below"
        }
        set rows [rules_table $text $header]
        if {![llength $rows]} { error "tech: no table '$header' in $kit(rc_rules)" }
        set side [expected_side $rows $pitch $width $density($name,neighbour)]
        set wire [expr {(2 - $rail_share) * $side}]
        if {$rail_share > 0} { set wire [expr {$wire + $rail_share * [side_capacitance $rows $rail_spacing]}] }
        set capacitance [expr {$capacitance + $density($key) * $wire}]
        set shares [expr {$shares + $density($key)}]
    }
    if {$shares < 0.99 || $shares > 1.01} { error "tech: the cover of $name adds up to $shares" }
    expr {$capacitance / $shares}
}

proc density_cover {name} {
    global density
    set below 0.0
    set above 0.0
    foreach key [array names density $name,cover,*] {
        lassign [lrange [split $key ,] 2 3] b a
        if {$b} { set below [expr {$below + $density($key)}] }
        if {$a} { set above [expr {$above + $density($key)}] }
    }
    format "metal below %.0f%% and above %.0f%% of its length" [expr {100 * $below}] [expr {100 * $above}]
}

# Signal layers of the platform
set config [open $kit(platform_config)]
set platform_text [read $config]
close $config
proc platform_layer {variable} {
    global platform_text kit tech
    if {![regexp "export\\s+$variable\\s*\\??=\\s*(\\S+)" $platform_text -> name]} {
        error "tech: no $variable in $kit(platform_config)"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "tech: $variable $name is no layer" }
    return $layer
}
set lowest_signal [[platform_layer MIN_ROUTING_LAYER] getRoutingLevel]
set highest_signal [[platform_layer MAX_ROUTING_LAYER] getRoutingLevel]

# Tracks of a layer across the rows: offsets within a row, from the kit's track script
proc row_tracks {layer_name} {
    global kit
    set row_height [expr {[$::site getHeight] / double([$::tech getDbUnitsPerMicron])}]
    set script [open $kit(tracks)]
    set offsets {}
    foreach line [split [read $script] \n] {
        if {[regexp "^\\s*make_tracks\\s+$layer_name\\s.*-y_offset\\s+(\\S+)\\s+-y_pitch\\s+(\\S+)" $line -> offset pitch]} {
            if {abs($pitch - $row_height) > 1e-6} { return {} }
            lappend offsets [expr {fmod($offset, $row_height)}]
        }
    }
    close $script
    return [list $row_height [lsort -real $offsets]]
}

# The rules hold ohm and fF per nm of wire
set units [$tech getDbUnitsPerMicron]
set cap_scale [expr {1e-12 / [sta::unit_scale capacitance]}]
set res_scale [expr {1e3 / [sta::unit_scale resistance]}]
set top_level 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    set layer_name([$layer getRoutingLevel]) [$layer getName]
}
set layer_name(0) substrate
set rc_lines {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set level [$layer getRoutingLevel]
    if {![regexp "Metal $level RESOVER 0\\s+DIST count \\d+ width \\S+\\s+\\S+ \\S+ \\S+ (\\S+)" $text -> resistance]} {
        error "tech: no resistance for $name in $kit(rc_rules)"
    }
    if {$resistance == 0} {
        puts "tech: $name has no resistance in the rules and gets no RC"
        continue
    }
    set layer_r($name) [expr {$resistance * $res_scale}]
    set layer_half_width($name) [expr {[$layer getWidth] / double($units) / 2}]

    # Metal below and above that the extraction sees
    set below [expr {$level - 1}]
    set above [expr {$level + 1}]
    if {$level == $lowest_signal} { set below 0 }
    if {$level == $highest_signal || $above > $top_level} { set above 0 }
    if {$below && $above} {
        set header "Metal $level OVER $below UNDER $above"
    } elseif {$above} {
        set header "Metal $level UNDER $above"
    } elseif {$below} {
        set header "Metal $level OVER $below"
    } else {
        set header "Metal $level OVER 0"
    }
    set rows [rules_table $text $header]
    set context "over $layer_name($below), under [expr {$above ? $layer_name($above) : "nothing"}]"
    if {![llength $rows]} { error "tech: no capacitance table for $name ($context) in $kit(rc_rules)" }
    set pitch [expr {[$layer getDirection] eq "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX]}]
    set pitch [expr {$pitch / double($units)}]
    set width [expr {[$layer getWidth] / double($units)}]
    set spacing [expr {2 * $pitch - $width}]
    set side [side_capacitance $rows $spacing]
    set capacitance [expr {2 * $side * $cap_scale}]

    # Follow-pin rails of minimum width beside the signal tracks next to a row edge
    if {$level == $lowest_signal && [$layer getDirection] eq "HORIZONTAL"} {
        lassign [row_tracks $name] row_height offsets
        if {![llength $offsets]} { error "tech: no row-aligned tracks for $name in $kit(tracks)" }
        set signal_tracks {}
        foreach offset $offsets {
            set edge [expr {min($offset, $row_height - $offset)}]
            if {$edge > 1e-6} { lappend signal_tracks $edge }
        }
        set nearest [lindex [lsort -real $signal_tracks] 0]
        set beside 0
        foreach edge $signal_tracks { if {$edge - $nearest < 1e-6} { incr beside } }
        set rail_spacing [expr {$nearest - $width}]
        set rail_share [expr {double($beside) / [llength $signal_tracks]}]
        set capacitance [expr {$capacitance + $rail_share * ([side_capacitance $rows $rail_spacing] - $side) * $cap_scale}]
        append context [format ", a rail %.3f um away on %d of %d tracks" $rail_spacing $beside [llength $signal_tracks]]
    }

    # A block's own routed density, when its global route gives one, replaces the free track and
    # the fixed cover
    if {[info exists density($name,neighbour)]} {
        set rail [expr {[info exists rail_share] && $level == $lowest_signal ? [list $rail_share $rail_spacing] : {0 0}}]
        set kit_capacitance $capacitance
        set capacitance [expr {[density_capacitance $text $name $level $pitch $width $rail] * $cap_scale}]
        set context [format "at the block's density (%.1f%% of the tracks beside used, %s)" \
            [expr {100 * $density($name,neighbour)}] [density_cover $name]]
        puts [format "tech: %s at the kit's surroundings C %.4g per um" $name $kit_capacitance]
    }
    set layer_c($name) $capacitance
    lappend rc_lines [format "set_layer_rc -layer %s -resistance %.6g -capacitance %.6g" $name $layer_r($name) $capacitance]
    puts [format "tech: %s pitch %.3f width %.3f spacing %.3f %s: R %.4g C %.4g per um" \
        $name $pitch $width $spacing $context $layer_r($name) $capacitance]
}

# Wires without a layer: the mean of the lowest two layers that the platform allows for each kind
foreach {kind variable} {signal MIN_ROUTING_LAYER clock MIN_CLK_ROUTING_LAYER} {
    set first [platform_layer $variable]
    set pair {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] - [$first getRoutingLevel] in {0 1}} {
            lappend pair [$layer getName]
        }
    }
    lassign $pair lower upper
    lappend rc_lines [format "set_wire_rc -%s -resistance %.6g -capacitance %.6g" $kind \
        [expr {($layer_r($lower) + $layer_r($upper)) / 2}] [expr {($layer_c($lower) + $layer_c($upper)) / 2}]]
}

# Via resistance: the platform's cut resistance, read at run time, plus the wire that each via adds
# on its two layers. A wire ends half its width beyond the via's centre, and the extraction counts
# that end, which the routed length leaves out.
interp create rc_reader
interp alias rc_reader set_wire_rc {} list
interp alias rc_reader set_layer_rc {} record_via
proc record_via {args} {
    global cut_r
    set options [dict create {*}$args]
    if {[dict exists $options -via]} { set cut_r([dict get $options -via]) [dict get $options -resistance] }
}
rc_reader eval [list source $kit(rc_script)]
interp delete rc_reader
foreach cut [lsort [array names cut_r]] {
    set layer [$tech findLayer $cut]
    if {$layer eq "NULL"} { error "tech: via layer $cut of $kit(rc_script) is no layer" }
    set ends 0.0
    foreach metal [list [$layer getLowerLayer] [$layer getUpperLayer]] {
        set metal_name [$metal getName]
        if {[info exists layer_r($metal_name)]} {
            set ends [expr {$ends + $layer_half_width($metal_name) * $layer_r($metal_name)}]
        }
    }
    set via_r($cut) [expr {$cut_r($cut) + $ends}]
    lappend rc_lines [format "set_layer_rc -via %s -resistance %.6g" $cut $via_r($cut)]
    puts [format "tech: %s cut %.4g and wire ends %.4g: R %.4g" $cut $cut_r($cut) $ends $via_r($cut)]
}

set file [open $out/rc.tcl w]
puts $file [join $rc_lines \n]
close $file

# Stage margins: what each stage's estimate leaves out, on a model path of the kit's reference
# gate and clock buffer, each driving four copies of itself and as much wire again, and on the
# clock leaves that the tree builder makes. The formula and its reasons are in flow/README.rst.
set model(margin_stages) 10
set model(hold_stages) 4
set model(clock_stages) 4
set model(leaf_stages) 2
set model(rc_error) 0.05
set model(detour) 0.15

# The tree builder fills a sink cluster up to 64 pins when the clock step gives no cluster size,
# and the library's clock step gives none. A slew target can only make the clusters smaller.
set model(leaf_fanout) 64

# A cell's group in the Liberty, the library's time unit in ps, and the library
proc liberty_text {files cell} {
    foreach path $files {
        set channel [open $path rb]
        if {[string match *.gz $path]} { zlib push gunzip $channel }
        set text [read $channel]
        close $channel
        set start [string first "cell ($cell)" $text]
        if {$start < 0} continue
        if {![regexp {time_unit : "1(ps|ns)"} $text -> unit]} { error "tech: no time unit in $path" }
        set end [string first "\n  cell (" $text [expr {$start + 1}]]
        return [list [string range $text $start [expr {$end < 0 ? "end" : $end}]] [expr {$unit eq "ns" ? 1000.0 : 1.0}] $text]
    }
    error "tech: no cell $cell in [join $files {, }]"
}

proc liberty_numbers {text} { regexp -all -inline {[-+0-9.eE]+} $text }

# The library's load unit in fF
proc liberty_load_unit {library} {
    if {![regexp {capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)} $library -> value unit]} {
        error "tech: no capacitive load unit in a Liberty of the kit"
    }
    expr {$value * ($unit eq "pf" ? 1000.0 : 1.0)}
}

# Capacitance of a cell's input pin in fF
proc liberty_pin_cap {files cell pin} {
    lassign [liberty_text $files $cell] text time_ps library
    if {![regexp "pin \\($pin\\)\\s*\\{\[^\\}\]*?\\scapacitance : (\[\\d.\]+);" $text -> capacitance]} {
        error "tech: no capacitance for $cell/$pin"
    }
    expr {$capacitance * [liberty_load_unit $library]}
}

# Input capacitance and the tables of a buffer's or inverter's single arc
proc liberty_cell {files cell} {
    lassign [liberty_text $files $cell] text arc(time_ps) library
    if {![regexp {pin \(A\)\s*\{[^\}]*?\scapacitance : ([\d.]+);} $text -> input_cap]} {
        error "tech: no input capacitance for $cell"
    }
    set arc(input_cap) $input_cap
    set arc(load_fF) [liberty_load_unit $library]
    foreach table {cell_rise cell_fall rise_transition fall_transition} {
        set pattern [string map [list TABLE $table] {TABLE \(\S+\) \{\s*index_1 \(([^)]*)\);\s*index_2 \(([^)]*)\);\s*values \(([^)]*)\)}]
        if {![regexp $pattern $text -> index_1 index_2 values]} {
            error "tech: no $table table for $cell"
        }
        regexp "$table \\((\\S+)\\)" $text -> template
        set pattern [string map [list TEMPLATE $template] {lu_table_template \(TEMPLATE\) \{\s*variable_1 : (\w+);\s*variable_2 : (\w+);}]
        if {![regexp $pattern $library -> first second]
            || $first ne "input_net_transition" || $second ne "total_output_net_capacitance"} {
            error "tech: $table of $cell is not indexed by input slew and load"
        }
        set arc($table) [list [liberty_numbers $index_1] [liberty_numbers $index_2] [liberty_numbers $values]]
    }
    return [array get arc]
}

# Bilinear lookup in slew and load, linear beyond the table's edges
proc table_value {table slew load} {
    lassign $table slews loads values
    set columns [llength $loads]
    foreach {axis value} [list $slews $slew $loads $load] variable {slew_at load_at} {
        set at [expr {[llength $axis] - 2}]
        for {set i 0} {$i < [llength $axis] - 1} {incr i} {
            if {$value <= [lindex $axis [expr {$i + 1}]]} { set at $i; break }
        }
        set $variable $at
    }
    set s0 [lindex $slews $slew_at]
    set s1 [lindex $slews [expr {$slew_at + 1}]]
    set l0 [lindex $loads $load_at]
    set l1 [lindex $loads [expr {$load_at + 1}]]
    set fs [expr {($slew - $s0) / ($s1 - $s0)}]
    set fl [expr {($load - $l0) / ($l1 - $l0)}]
    set v00 [lindex $values [expr {$slew_at * $columns + $load_at}]]
    set v01 [lindex $values [expr {$slew_at * $columns + $load_at + 1}]]
    set v10 [lindex $values [expr {($slew_at + 1) * $columns + $load_at}]]
    set v11 [lindex $values [expr {($slew_at + 1) * $columns + $load_at + 1}]]
    expr {(1 - $fs) * ((1 - $fl) * $v00 + $fl * $v01) + $fs * ((1 - $fl) * $v10 + $fl * $v11)}
}

# Output slew of a cell, the worse of rise and fall, in the library's time unit
proc output_slew {cell_arc slew load} {
    array set arc $cell_arc
    expr {max([table_value $arc(rise_transition) $slew $load], [table_value $arc(fall_transition) $slew $load])}
}

# Slew of a cell driving a load with its own output slew at its input
proc own_slew {cell_arc load} {
    set slew [lindex [dict get $cell_arc rise_transition] 0 0]
    for {set i 0} {$i < 5} {incr i} { set slew [output_slew $cell_arc $slew $load] }
    return $slew
}

# Delay of a cell driving a load in ps. Its input slew is that of the same cell driving the slew
# load, by default the same load.
proc stage_delay {cell_arc load {slew_load ""}} {
    array set arc $cell_arc
    set slew [own_slew $cell_arc [expr {$slew_load eq "" ? $load : $slew_load}]]
    expr {max([table_value $arc(cell_rise) $slew $load], [table_value $arc(cell_fall) $slew $load]) * $arc(time_ps)}
}

# Reference cells at the slow and fast corners
set flavour $kit(reference_flavour)
set clock_buffers $found(clock_buffers,$flavour)
set figures(clock_buffer) [lindex $clock_buffers [expr {[llength $clock_buffers] / 2}]]
set figures(gate) [get_name [lindex [get_lib_cells $kit(reference_gate)_*_$kit(suffix,$flavour)] 0]]
foreach {corner role} {slow slow fast fast} {
    set corner_name ""
    foreach candidate $kit(corners) { if {$kit(role,$candidate) eq $role} { set corner_name $candidate } }
    set corner_names($corner) $corner_name
    set files [kit_libs $flavour $corner_name]
    foreach kind {gate clock_buffer} {
        set arc [liberty_cell $files $figures($kind)]
        set arcs($kind,$corner) $arc
        set pins [expr {4 * [dict get $arc input_cap]}]
        set delay [stage_delay $arc $pins]
        set wire [expr {[stage_delay $arc [expr {2 * $pins}]] - $delay}]
        set figures($kind,$corner) $delay
        set figures($kind,wire,$corner) $wire
        puts [format "tech: %s at %s: %.2f ps driving four of itself, %.2f ps more with as much wire again" \
            $figures($kind) $corner_name $figures($kind,$corner) $figures($kind,wire,$corner)]
    }
}

# Clock leaf: the middle clock buffer drives a full cluster of the reference flavour's smallest
# scan flop, packed in a square of rows and sites. The net runs a spine across the flops of each
# column in the finer pitch, and a trunk along the other way through the buffer at the middle.
set dbu [$tech getDbUnitsPerMicron]
set leaf(flop) ""
dict for {flop scan} $twins {
    if {![string match *_$kit(suffix,$flavour) $scan]} continue
    set master [$db findMaster $scan]
    if {$master eq "NULL"} { error "tech: no LEF macro for $scan" }
    set width [expr {[$master getWidth] / double($dbu)}]
    if {$leaf(flop) eq "" || $width < $leaf(width)} {
        set leaf(flop) $scan
        set leaf(width) $width
        set leaf(height) [expr {[$master getHeight] / double($dbu)}]
    }
}
if {$leaf(flop) eq ""} { error "tech: no scan flop in $flavour for the clock leaf" }
set leaf(sites) [expr {round($leaf(width) * $dbu / [$site getWidth])}]
set leaf(rows) [expr {round($leaf(height) * $dbu / [$site getHeight])}]
set sinks $model(leaf_fanout)
set leaf(side) [expr {sqrt($sinks * $leaf(width) * $leaf(height))}]
set leaf(length) [expr {$sinks * min($leaf(width), $leaf(height)) + $leaf(side)}]

# The platform's lowest two layers for a kind of wire, from its configuration
set config [open $kit(platform_config)]
set config_text [read $config]
close $config
proc platform_layers {variable} {
    global config_text kit tech layer_r layer_c
    if {![regexp "export\\s+$variable\\s*\\??=\\s*(\\S+)" $config_text -> lowest]} {
        error "tech: no $variable in $kit(platform_config)"
    }
    set lowest_layer [$tech findLayer $lowest]
    if {$lowest_layer eq "NULL"} { error "tech: $variable $lowest is no layer" }
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] - [$lowest_layer getRoutingLevel] in {0 1}} {
            lappend layers [$layer getName]
        }
    }
    if {[llength $layers] != 2} { error "tech: no routing layer above $lowest" }
    foreach name $layers {
        if {![info exists layer_r($name)] || ![info exists layer_c($name)]} { error "tech: layer $name has no RC" }
    }
    return $layers
}

# Leaf wire on the platform's lowest two clock layers, the library's clock wire in rc.tcl before a
# block's clock layer replaces it
set clock_layers [platform_layers MIN_CLK_ROUTING_LAYER]
lassign $clock_layers clock_lower clock_upper
set leaf(ohm_per_um) [expr {($layer_r($clock_lower) + $layer_r($clock_upper)) / 2 * [sta::unit_scale resistance]}]
set leaf(fF_per_um) [expr {($layer_c($clock_lower) + $layer_c($clock_upper)) / 2 * [sta::unit_scale capacitance] * 1e15}]
set leaf(wire_ohm) [expr {$leaf(ohm_per_um) * $leaf(length)}]
set leaf(wire_fF) [expr {$leaf(fF_per_um) * $leaf(length)}]

# Leaf delays at the fast corner, and its slew at the slow one. The buffer's input slew is that of
# a clock buffer driving four of itself and as much wire again. The RC delay is Elmore's to the far
# sink, along half the trunk and half a spine, with the load spread evenly over both.
foreach corner {slow fast} {
    set arc $arcs(clock_buffer,$corner)
    set unit [dict get $arc load_fF]
    set clock_pin [liberty_pin_cap [kit_libs $flavour $corner_names($corner)] $leaf(flop) $kit(pin,clock)]
    set pins [expr {$sinks * $clock_pin}]
    set load [expr {($pins + $leaf(wire_fF)) / $unit}]
    set branch [expr {8 * [dict get $arc input_cap]}]
    set leaf(pins,$corner) $pins
    set leaf(buffer_wire,$corner) [expr {[stage_delay $arc $load $branch] - [stage_delay $arc [expr {$pins / $unit}] $branch]}]
    set leaf(slew,$corner) [expr {[output_slew $arc [own_slew $arc $branch] $load] * [dict get $arc time_ps]}]
}
set leaf_load [expr {$leaf(pins,fast) + $leaf(wire_fF)}]
set spines [expr {$leaf(side) / max($leaf(width), $leaf(height))}]
set leaf(rc) [expr {$leaf(ohm_per_um) * $leaf(side) * $leaf_load * (1 + 1 / $spines) / 8 * 1e-3}]
set leaf(wire) [expr {$leaf(buffer_wire,fast) + $leaf(rc)}]
puts [format "tech: clock leaf of %d %s (%d sites by %d row) on %s and %s: %.2f um square, %.1f um of wire, %.0f ohm, %.2f fF" \
    $sinks $leaf(flop) $leaf(sites) $leaf(rows) $clock_lower $clock_upper $leaf(side) $leaf(length) $leaf(wire_ohm) $leaf(wire_fF)]
puts [format "tech: %s at %s driving the leaf's %.2f fF of clock pins: %.2f ps more with its wire, %.2f ps RC to the far sink, slew %.1f ps at %s" \
    $figures(clock_buffer) $corner_names(fast) $leaf(pins,fast) $leaf(buffer_wire,fast) $leaf(rc) $leaf(slew,slow) $corner_names(slow)]

# Setup and hold margins
set path_wire [expr {$model(margin_stages) * $figures(gate,wire,slow)}]
set margin(grt,setup) [expr {$model(rc_error) * $path_wire}]
set margin(cts,setup) [expr {$margin(grt,setup) + $model(detour) * $path_wire}]
set margin(place,setup) [expr {$margin(cts,setup) + $figures(clock_buffer,slow)}]

# Hold RC error of a lone net. The layer C holds for a layer's nets on average, but one net of a
# short hold path can run alone on its layer, with no neighbour and nothing routed above (over a
# memory, whose own metal the extraction does not read, nothing below either). Such a wire has
# only the C of the rules' table over the layer below at its widest spacing. The error is read on
# the platform's lowest two layers for each kind of wire.
foreach {kind variable} {signal MIN_ROUTING_LAYER clock MIN_CLK_ROUTING_LAYER} {
    set estimate 0.0
    set alone 0.0
    set layers [platform_layers $variable]
    foreach name $layers {
        set level [[$tech findLayer $name] getRoutingLevel]
        set rows [rules_table $text "Metal $level OVER [expr {$level - 1}]"]
        if {![llength $rows]} { error "tech: no table for $name over the layer below in $kit(rc_rules)" }
        set alone [expr {$alone + 2 * [side_capacitance $rows [lindex $rows end 0]]}]
        set estimate [expr {$estimate + $layer_c($name) * [sta::unit_scale capacitance] * 1e12}]
    }
    set net_error($kind) [expr {1 - $alone / $estimate}]
    puts [format "tech: %s wire alone over the layer below on %s: %.4f fF/um against %.4f, error %.1f%%" \
        $kind [join $layers " and "] [expr {$alone / 2 * 1e3}] [expr {$estimate / 2 * 1e3}] [expr {100 * $net_error($kind)}]]
}

# Hold: of the clock stages below the common point, one on each side is a leaf. Neither estimate
# knows where each register lands on the routed leaf net, so the whole RC delay of a leaf counts.
# Every wire of the path carries the layer error, and one data stage and one clock stage carry a
# lone net's error on top.
set branch_stages [expr {$model(clock_stages) - $model(leaf_stages)}]
set clock_wire [expr {$branch_stages * $figures(clock_buffer,wire,fast) + $model(leaf_stages) * $leaf(wire)}]
set hold_wire [expr {$model(hold_stages) * $figures(gate,wire,fast)}]
set lone_nets [expr {$net_error(signal) * $figures(gate,wire,fast) + $net_error(clock) * $figures(clock_buffer,wire,fast)}]
set margin(grt,hold) [expr {$model(rc_error) * ($clock_wire + $hold_wire) + $model(leaf_stages) * $leaf(rc) + $lone_nets}]
set margin(cts,hold) [expr {$margin(grt,hold) + $model(detour) * $clock_wire}]
set margin(place,hold) 0

# Whole ps, rounded up
set file [open $out/margins.tcl w]
foreach stage {place cts grt} {
    foreach check {setup hold} {
        set value [expr {int(ceil($margin($stage,$check) - 1e-9))}]
        puts $file "set tech(margin,$stage,$check) $value"
        puts [format "tech: %s %s margin %.2f ps, %d ps written" $stage $check $margin($stage,$check) $value]
    }
}
close $file

puts "tech: $kit(name) set up in $out"
