# Hand-off views of the routed block at one corner: abstract, netlist, parasitics, timing model

set_thread_count $::env(THREADS)
source $::env(TECH_DIR)/tech.tcl
source $::env(TECH_DIR)/cells.tcl
source $::env(BLOCK_DIR)/setup.tcl
set stage_dir $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set top $block(top)

foreach flavour $block(flavours) {
    foreach file $tech(libs,$flavour,$corner) { read_liberty $file }
}
foreach macro $block(macros) { read_liberty $tech(macro_lib_dir)/$macro.lib }
read_db $::env(INPUT_DB)

# The timing model counts a port's driving cell into every arc, so the constraints are read
# without set_driving_cell; the integrating level gives its own drivers.
set source [open $block(sdc,func)]
set text [read $source]
close $source
set lines {}
foreach line [split $text \n] {
    if {![string match "*set_driving_cell*" $line]} { lappend lines $line }
}
set model_sdc $stage_dir/${top}_model_$corner.sdc
set file [open $model_sdc w]
puts $file [join $lines \n]
close $file
set ::clock_tree_built 1
read_sdc $model_sdc

extract_parasitics -ext_model_file $tech(rc_rules)
write_spef $stage_dir/${top}_$corner.spef
read_spef $stage_dir/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner $stage_dir/${top}_$corner.lib

# Corner-free views, written once with the slow corner
if {$corner eq $block(setup_corner)} {
    write_abstract_lef $stage_dir/$top.lef
    write_verilog $stage_dir/$top.v
    file copy -force $block(sdc,func) $stage_dir/${top}_func.sdc
    file copy -force $block(sdc,scan_shift) $stage_dir/${top}_scan_shift.sdc
}
