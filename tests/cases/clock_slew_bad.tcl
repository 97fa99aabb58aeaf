# ============================================================================
# clock_slew_bad.tcl : a leaf clock buffer swapped for a weak delay cell
# ============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

# Leaf buffer of clk with the most register clock pins, found from the port
# down through the tree's buffers and gates
set pending [list [[$block findBTerm clk] getNet]]
set seen [dict create]
set leaf ""
set most 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
            incr registers
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend pending [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && $registers > $most} {
        set leaf [$driver getInst]
        set most $registers
    }
}

# HB1xp67 gives about 9 ps per fF at FF, and 16 register clock pins and their
# wire load it with well over 5 fF, so the pins exceed 45 ps at every corner.
if {$leaf eq "" || $most < 16} {
    error "clock_slew_bad: no buffer of clk drives 16 register clock pins (most $most)"
}
set was [[$leaf getMaster] getName]
$leaf swapMaster $weak
puts "clock_slew_bad: weak leaf [$leaf getName]/Y ($was now HB1xp67_ASAP7_75t_R) drives $most register clock pins"

write_db $::env(CHECK_OUTPUT)
