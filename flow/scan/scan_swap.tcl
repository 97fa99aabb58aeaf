# ============================================================================
# scan_swap.tcl : replace flops by scan flops, join scan enable
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
set scan_enable  [$scan_en_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_enable
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The kit's scan flop cannot take a flop's place by swapMaster (it has two
# more pins), so each flop is rebuilt under its own name. SI stays open until
# the chains are stitched after global placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        if {[string match DFF* $master_name]} {
            lappend kept "[$inst getName] $master_name"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis ties SE of the gates it infers low. They are joined to scan_en so
# that every register shifts. The wrappers' own gates keep test_mode.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable_pin [$inst findITerm SE]
    set net [$enable_pin getNet]
    if {$net eq "NULL"} {
        $enable_pin connect $scan_enable
        incr joined
        continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} {
        $enable_pin disconnect
        $enable_pin connect $scan_enable
        incr joined
    }
}

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

set report [open [file join $::env(REPORTS_DIR) scan_swap.txt] w]
puts $report "scan flops: $swapped"
puts $report "clock gates joined to scan_en: $joined"
puts $report "flops left without scan: [llength $kept]"
foreach line $kept {
    puts $report "  $line"
}
close $report
puts "scan_swap: $swapped scan flops, $joined clock gates on scan_en, [llength $kept] flops kept"
