# ASAP7 as installed with the flow scripts' platforms

set kit(name) asap7
set kit(platform) $::env(FLOW_HOME)/platforms/asap7
set kit(tech_lef) [lindex [lsort [glob $kit(platform)/lef/asap7_tech_*.lef]] 0]
set kit(macro_dir) $kit(platform)/lef
set kit(macro_lib_dir) $kit(platform)/lib/NLDM
set kit(site) asap7sc7p5t
set kit(tracks) $kit(platform)/openRoad/make_tracks.tcl
set kit(rc_script) $kit(platform)/setRC.tcl
set kit(rc_rules) $kit(platform)/rcx_patterns.rules
# How far the extraction reads a wire above or below as cover, from probe wires (make rc-probe): a
# routed wire of minimum width covers two of its pitches, a wider supply shape its width and one
# minimum width on each side
set kit(rc_cover_pitches) 2
set kit(rc_cover_widths) 1
set kit(platform_config) $kit(platform)/config.mk
set kit(supply) {VDD VSS}

# Flavours: name, cell suffix, LEF
set kit(flavours) {LVT RVT SLVT}
set kit(suffix,LVT) L
set kit(suffix,RVT) R
set kit(suffix,SLVT) SL
foreach flavour $kit(flavours) {
    set kit(cell_lef,$flavour) [lindex [lsort [glob $kit(platform)/lef/asap7sc7p5t_28_$kit(suffix,$flavour)_1x_*.lef]] 0]
}

# Corners: role, Liberty tag, voltage, temperature
set kit(corners) {SS TT FF}
set kit(role,SS) slow
set kit(role,TT) typical
set kit(role,FF) fast
set kit(voltage,SS) 0.63
set kit(voltage,TT) 0.70
set kit(voltage,FF) 0.77

# Liberty of one flavour at one corner: one file of each cell family, the oldest release
# where the kit ships two (SIMPLE_RVT_FF), so that no cell is read twice.
set kit(families) {AO INVBUF OA SEQ SIMPLE}
proc kit_libs {flavour corner} {
    global kit
    set files {}
    foreach family $kit(families) {
        set found [lsort [glob -nocomplain $kit(macro_lib_dir)/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*]]
        if {![llength $found]} { error "kit: no $family Liberty for $flavour at $corner" }
        lappend files [lindex $found 0]
    }
    return $files
}

# Rules that the sign-off judges by
set kit(tap_rule_um) 30
set kit(manufacturing_grid) 0.001

# Cell names that no LEF class tells apart
set kit(decap_pattern) {^DECAP}
set kit(delay_pattern) {^HB[0-9]}
set kit(tap_pattern) {^TAPCELL_ASAP7}
set kit(clock_inverter_pattern) {^CKINV}
set kit(flop_pattern) {^S?DFF}

# Pin names of the flip-flops and scan flops
set kit(pin,clock) CLK
set kit(pin,data) D
set kit(pin,outputs) {Q QN}
set kit(pin,scan_in) SI
set kit(pin,scan_enable) SE
set kit(pin,scan_out) QN

# Clock edge of a flop or scan flop by its name: DFFHQN and SDFH take the rising edge, L the falling
proc kit_flop_edge {name} {
    regsub {^S?DF+} $name {} rest
    string index $rest 0
}

# Cells whose slow and fast corner delays set the stage margins: the middle flavour's smallest
# inverter, and its clock buffers
set kit(reference_flavour) RVT
set kit(reference_gate) INVx1
