# Clock arrival at every memory clock pin against its neighbouring registers, as the signing run
# times them at one corner: the sign-off layout, its extraction and the functional constraints

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
set signing $::env(SIGNING_DIR)
set corner $::env(ARRIVAL_CORNER)
set neighbours [expr {[info exists ::env(ARRIVAL_NEIGHBOURS)] ? $::env(ARRIVAL_NEIGHBOURS) : 20}]

# Libraries, a kit file from the signing run's copy where it made one
foreach flavour $block(flavours) {
    foreach file $tech(libs,$flavour,$corner) {
        if {[file exists $signing/liberty$file]} { set file $signing/liberty$file }
        read_liberty $file
    }
}
foreach macro $block(macros) {
    if {[info exists block(macro_lib,$macro,$corner)]} {
        read_liberty $block(macro_lib,$macro,$corner)
    } else {
        read_liberty $tech(macro_lib_dir)/$macro.lib
    }
}

read_db $signing/layout/final.odb
read_spef $signing/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $block(sdc,func)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $signing/parasitics/$corner.spef

# Mean of the early and late arrival of the rising edge, in ps
proc arrival {pin} {
    sta::redirect_string_begin
    set failed [catch { report_arrival -digits 3 $pin } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2.0}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set registers {}
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[$inst findITerm $tech(pin,data)] eq "NULL" || [$inst findITerm $tech(pin,clock)] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/$tech(pin,clock)"]
    if {![llength $pin]} continue
    lassign [centre $inst] x y
    lappend registers [list $x $y $pin]
}

set report [open $::env(ARRIVAL_OUT) w]
puts $report "CORNER $corner"
puts $report "NEIGHBOURS $neighbours"
set count 0
foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin] || ![sta::is_clock [lindex $pin 0]]} continue
        set own [arrival $pin]
        if {$own eq ""} { error "memory clocks: no clk arrival at [get_full_name $pin]" }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set near {}
        foreach entry $registers {
            lassign $entry x y register
            lappend near [list [expr {hypot($x - $pin_x, $y - $pin_y) / $dbu}] $register]
        }
        # The nearest registers of the memory's own clock
        set values {}
        foreach entry [lsort -real -index 0 $near] {
            set value [arrival [lindex $entry 1]]
            if {$value eq ""} continue
            lappend values $value
            if {[llength $values] == $neighbours} break
        }
        if {[llength $values] < $neighbours} { error "memory clocks: fewer than $neighbours clk registers near [get_full_name $pin]" }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[[$other getMTerm] getIoType] eq "OUTPUT"} { set driver "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])" }
        }
        puts $report [format "PIN %s\t%.2f\t%.2f\t%.2f\t%.2f\t%s" [get_full_name $pin] $own $mean \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $driver]
        incr count
    }
}
puts $report "END $count"
close $report
puts "memory clocks: $count memory clock pins at $corner written to $::env(ARRIVAL_OUT)"
