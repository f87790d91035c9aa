# End of a layout step: database, DEF and utilization

set design [ord::get_db_block]
set core [$design getCoreArea]
set dbu [[$design getTech] getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used 0.0
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set report [open $stage_dir/reports/utilization.txt w]
puts $report [format "core %.1f um2, cells, taps and macros %.1f um2, utilization %.2f%%" $core_area $used [expr {100 * $used / $core_area}]]
close $report

write_db $stage_dir/$block(top).odb
write_def $stage_dir/$block(top).def
