# Ports that meet logic with no buffer between: each gets a buffer of its own, beside its pin. Repair
# had taken out or bypassed the buffers of a few ports, so the new ones are kept by dont_touch.

proc buffer_bare_ports {buffer} {
    global block tech
    set repeaters {}
    foreach flavour $block(flavours) { lappend repeaters {*}$tech(buffers,$flavour) {*}$tech(inverters,$flavour) }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
        set side [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
        set bare 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq $side && [[[$iterm getInst] getMaster] getName] ni $repeaters} { set bare 1 }
        }
        if {!$bare} continue
        lassign [$bterm getFirstPinLocation] ok x y
        set cell [insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_buffer -net_name port_net]
        set_dont_touch $cell
        lappend added [$bterm getName]
    }
    return $added
}
