# Extraction of a routed layout with part of its supply wiring taken out: MODE keep (as routed),
# rails (only the M1 and M2 rails kept) or none. The kit's rules, as the sign-off extraction reads them.
read_db $::env(LAYOUT_DB)
set mode $::env(MODE)
set block [ord::get_db_block]
set removed 0
if {$mode ni {keep rails none}} { error "MODE must be keep, rails or none" }
if {$mode ne "keep"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer [[$via getTopLayer] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                if {$mode eq "none" || $layer ni {M1 M2}} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
    }
}
puts "supply shapes removed: $removed"

# Cut resistance as the sign-off extraction sets it, the platform's values in kohm
set script [open $::env(CUT_RC)]
foreach line [split [read $script] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000}]
    }
}
close $script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
