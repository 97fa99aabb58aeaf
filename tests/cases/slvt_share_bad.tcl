# ============================================================================
# slvt_share_bad.tcl : placed design with half its RVT cells in SLVT
# ============================================================================

read_db $::env(CHECK_ODB)
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]

set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_R$} $name {_SL} slvt_name]} continue
    if {[incr index] % 2} continue
    set slvt [[ord::get_db] findMaster $slvt_name]
    if {$slvt ne "NULL"} {
        $inst swapMaster $slvt
    }
}

write_db $::env(CHECK_OUTPUT)
