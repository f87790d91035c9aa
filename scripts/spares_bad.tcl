# The spare checks on a copy of a routed database with four spares spoilt: one gate moved a site,
# one swapped for another master, one input cut from its tie net, and one flop's clock pin moved
# behind a clock gate. Every one must be reported.

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set db [ord::get_db]
set record $::env(SPARE_RECORD)
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "spares-bad: no instance $name" }
    return $inst
}

# Moved
set inst [spare spare_0_inv]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round($tech(site_width) * [[$db getTech] getDbUnitsPerMicron])}] $y
$inst setPlacementStatus FIRM
puts "spares-bad: moved spare_0_inv by one site"

# Resized, to the other master of its function and footprint
set inst [spare spare_1_nand2]
set master [$inst getMaster]
set other ""
foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
        if {$candidate ne $master && [$candidate getWidth] == [$master getWidth] && [string match NAND2* [$candidate getName]]
            && [string match *_$tech(suffix,$block(main_flavour)) [$candidate getName]]} { set other $candidate }
    }
}
if {$other eq ""} { error "spares-bad: no other master for spare_1_nand2" }
$inst setDoNotTouch 0
$inst swapMaster $other
$inst setDoNotTouch 1
puts "spares-bad: swapped spare_1_nand2 to [$other getName]"

# Untied
set inst [spare spare_2_nor2]
set iterm [lindex [signal_pins $inst INPUT] 0]
$inst setDoNotTouch 0
set net [$iterm getNet]
$net setDoNotTouch 0
$iterm disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1
puts "spares-bad: cut spare_2_nor2/[[$iterm getMTerm] getName] from [$net getName]"

# Behind a clock gate: the output net of the first gate that drives registers
set gated ""
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_register $master] || [$inst findITerm $tech(pin,data)] ne "NULL"} continue
    foreach output [signal_pins $inst OUTPUT] {
        if {[$output getNet] ne "NULL"} { set gated [$output getNet] }
    }
    if {$gated ne ""} break
}
if {$gated eq ""} { error "spares-bad: no clock gate in the design" }
set clock [[spare spare_3_flop] findITerm $tech(pin,clock)]
$clock disconnect
$clock connect $gated
puts "spares-bad: moved spare_3_flop's clock pin to [$gated getName]"

check_spare_clocks $record $stage_dir/spare_clocks.txt
check_spares $record
puts "spares-bad: [llength $flow_failures] problems"
exit [expr {[llength $flow_failures] ? 1 : 0}]
