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
    "set tech(manufacturing_grid) $kit(manufacturing_grid)" "set tech(rc_rules) $kit(rc_rules)"]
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

# Layer RC: the platform's values, read at run time, with each routing layer's resistance taken
# from the extraction rules. The platform's resistances ran 15 to 53% above extraction on M2 to M4,
# while the rules' minimum-width values matched it within 4%.
set rc_lines {}
interp create rc_reader
foreach command {set_layer_rc set_wire_rc} {
    interp alias rc_reader $command {} record_rc $command
}
proc record_rc {command args} {
    global rc_lines
    lappend rc_lines [concat $command $args]
}
rc_reader eval [list source $kit(rc_script)]
interp delete rc_reader

set rules [open $kit(rc_rules)]
set text [read $rules]
close $rules
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set level [$layer getRoutingLevel]
    if {![regexp "Metal $level RESOVER 0\\s+DIST count \\d+ width \\S+\\s+\\S+ \\S+ \\S+ (\\S+)" $text -> resistance]} {
        error "tech: no resistance for $name in $kit(rc_rules)"
    }
    if {$resistance == 0} continue
    lappend rc_lines "set_layer_rc -layer $name -resistance $resistance"
}
set file [open $out/rc.tcl w]
puts $file [join $rc_lines \n]
close $file

# Stage margins
set file [open $out/margins.tcl w]
foreach stage {place cts grt} {
    foreach check {setup hold} {
        puts $file "set tech(margin,$stage,$check) $kit(margin,$stage,$check)"
    }
}
close $file

puts "tech: $kit(name) set up in $out"
