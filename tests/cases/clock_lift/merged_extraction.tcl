# ============================================================================
# merged_extraction.tcl : extraction of the clock trunk lift's merged nets
# ============================================================================
#
# Usage: LIFT_ODB=5_2_lift_trunk_routed.odb LIFT_MODE=plain|rewritten \
#        LIFT_SPEF=out.spef RCX_RULES=rcx_patterns.rules \
#            openroad -no_init -exit tests/cases/clock_lift/merged_extraction.tcl
#
# On a database that the lift's trunk router run wrote, merges the lifted
# nets as flow/clock_lift.tcl's merge does (LIFT_MODE plain) or as the flow's
# merge stage does, with each merged net's wire written again
# (flow/clock_lift_merge.tcl, LIFT_MODE rewritten). Every other net loses
# its wires, so that the extraction is short; the extraction's SPEF is
# written to LIFT_SPEF and the merged nets' names to LIFT_SPEF.nets, for
# spef_apart.py. The via resistances are the sign-off's.

source [file join [file dirname [info script]] .. .. .. flow clock_lift_merge.tcl]

read_db $::env(LIFT_ODB)
set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
    if {[odb::dbStringProperty_find $net pse_lift_pins] ne "NULL"} {
        lappend names [$net getName]
    }
}
if {![llength $names]} {
    puts "merged_extraction: FAIL no lifted nets in $::env(LIFT_ODB)"
    exit 1
}
switch -- $::env(LIFT_MODE) {
    plain     { set open [pse_lift_merge] }
    rewritten { set open [pse_lift_merge_normalized] }
    default   { puts "merged_extraction: FAIL LIFT_MODE '$::env(LIFT_MODE)' unknown"; exit 1 }
}
if {$open} {
    puts "merged_extraction: FAIL the merge left $open nets open or apart by shapes"
    exit 1
}
set keep [dict create]
foreach name $names {
    dict set keep $name 1
}
foreach net [$block getNets] {
    if {[dict exists $keep [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LIFT_SPEF)
set file [open $::env(LIFT_SPEF).nets w]
puts $file [join $names \n]
close $file
puts "merged_extraction: [llength $names] merged nets ($::env(LIFT_MODE)) extracted to $::env(LIFT_SPEF)"
