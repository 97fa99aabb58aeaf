# ============================================================================
# slvt_share.tcl : SLVT share of the standard cells
# ============================================================================
#
# Usage: CHECK_ODB=FILE [CHECK_SLVT_LIMIT_PCT=32] openroad -exit scripts/slvt_share.tcl

proc fail {message} {
    puts "slvt_share: FAIL $message"
    exit 1
}

set limit_pct 32.0
if {[info exists ::env(CHECK_SLVT_LIMIT_PCT)]} {
    set limit_pct $::env(CHECK_SLVT_LIMIT_PCT)
}
if {![string is double -strict $limit_pct]} {
    fail "limit '$limit_pct' is not a number"
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    fail "database '[expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {}}]' is missing"
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
    fail "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(CHECK_ODB) holds no block"
}

# ----------------------------------------------------------------------------
# Count by threshold voltage
# ----------------------------------------------------------------------------

set counts [dict create SL 0 L 0 R 0]
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]

    # Macros, taps, fillers and decaps carry no logic
    if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
        [string match ENDCAP* $type] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr skipped
        continue
    }

    if {![regexp {_(SL|L|R)$} $name -> flavour]} {
        fail "[$inst getName] uses $name, which has no threshold suffix"
    }
    dict incr counts $flavour
}

# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
    fail "no standard cells in $::env(CHECK_ODB)"
}
set share_pct [expr {100.0 * [dict get $counts SL] / $total}]

puts [format "slvt_share: %-6s %8d" SLVT [dict get $counts SL]]
puts [format "slvt_share: %-6s %8d" LVT  [dict get $counts L]]
puts [format "slvt_share: %-6s %8d" RVT  [dict get $counts R]]
puts [format "slvt_share: %-6s %8d (macros, taps, fillers)" skipped $skipped]

if {$share_pct > $limit_pct} {
    fail [format "SLVT share %.2f %% of %d cells is above %.2f %%" $share_pct $total $limit_pct]
}
puts [format "slvt_share: ok   SLVT share %.2f %% of %d cells, limit %.2f %%" $share_pct $total $limit_pct]
