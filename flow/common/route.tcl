# Detailed route, fill and the final database

set hold_timing 1
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(FLOW_DIR)/common/propagate.tcl

# Guides from the routes of the step before
global_route

# No via straight onto a memory pin. The larger register file's M4 supply stripes stand 24 nm from
# its 24 nm pins, and the enclosure of a via on a pin reaches them, so a blockage on the cut layer
# above the pins, along each pin face, keeps the vias outside the memories while routing. It is
# taken out afterwards.
proc pin_face_blockages {} {
    set design [ord::get_db_block]
    set reach [expr {round(0.1 * [[$design getTech] getDbUnitsPerMicron])}]
    set blockages {}
    foreach inst [$design getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set east 0
        set west 0
        set cut ""
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            if {$x - [$box xMin] < [$box xMax] - $x} { incr west } else { incr east }
            if {$cut eq ""} { set cut [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getUpperLayer] }
        }
        if {$cut eq "" || $cut eq "NULL"} continue
        set face [expr {$west >= $east ? [$box xMin] : [$box xMax]}]
        lappend blockages [odb::dbObstruction_create $design $cut [expr {$face - $reach}] [$box yMin] \
            [expr {$face + $reach}] [$box yMax]]
    }
    return $blockages
}
set blockages [pin_face_blockages]
lassign $block(signal_layers) bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $stage_dir/reports/route_drc.rpt -verbose 1

foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# Fill and supplies
check_flavour_share $stage_dir/reports/flavours.txt
filler_placement [concat {*}[lmap flavour $block(flavours) { set tech(filler,$flavour) }]]
lassign $tech(supply) power ground
add_global_connection -net $power -pin_pattern "^${power}$" -power
add_global_connection -net $ground -pin_pattern "^${ground}$" -ground
global_connect
check_placement -verbose

# Flow checks
check_macros $tech(manufacturing_grid)
check_supplies $tech(supply)

# The database and DEF are written ahead of extraction, which drops the router's patches
source $::env(FLOW_DIR)/common/save.tcl

# The router's own check, with fill and without the blockages
detailed_route -check_only -output_drc $stage_dir/reports/route_check.rpt
set violations 0
set file [open $stage_dir/reports/route_check.rpt]
foreach line [split [read $file] \n] { if {[string match "violation type:*" $line]} { incr violations } }
close $file
extract_parasitics -for_timing -ext_model_file $tech(rc_rules)
set hold_margin [expr {[info exists block(hold_margin)] ? $block(hold_margin) : $tech(margin,grt,hold)}]
report_timing_summary $stage_dir/reports/timing.txt "0" $hold_margin
set report [open $stage_dir/reports/timing.txt a]
puts $report "router violations $violations, antenna violations [check_antennas -report_file $stage_dir/reports/antenna.txt]"
close $report
report_clock_arrivals $stage_dir/reports/clock.txt {}
report_paths $stage_dir/reports/paths.txt $stage_dir/reports/hold_paths.txt
if {$violations} { flow_fail "$violations markers in the router's check" }
check_constraints
finish_checks $stage_dir
