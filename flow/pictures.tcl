# ============================================================================
# pictures.tcl : outlines and density grid for the layout pictures
# ============================================================================
#
# Usage: PICTURE_ODB=FILE PICTURE_DIR=DIR openroad -exit flow/pictures.tcl

source flow/setup.tcl

read_db $::env(PICTURE_ODB)
set folder $::env(PICTURE_DIR)
file mkdir $folder
set block [ord::get_db_block]

# Outlines of macros, cells by unit and pins
set handle [open [file join $folder outlines.csv] w]
puts $handle "x0,y0,x1,y1,kind"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || ![$inst isPlaced]} continue
    if {[$master isBlock]} {
        set kind macro
    } elseif {![regexp {^(u_[a-z_0-9]+)\.} [$inst getName] -> kind]} {
        set kind top
    }
    lassign [pse_box $inst] bx0 by0 bx1 by1
    puts $handle [format "%.3f,%.3f,%.3f,%.3f,%s" $bx0 $by0 $bx1 $by1 $kind]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $handle [format "%.3f,%.3f,%.3f,%.3f,pin" [pse_microns [$box xMin]] [pse_microns [$box yMin]] \
            [pse_microns [$box xMax]] [pse_microns [$box yMax]]]
    }
}
set die [$block getDieArea]
puts $handle [format "%.3f,%.3f,%.3f,%.3f,die" [pse_microns [$die xMin]] [pse_microns [$die yMin]] \
    [pse_microns [$die xMax]] [pse_microns [$die yMax]]]
close $handle

# Standard-cell area over free area in 5 um bins, macros and taps left out
set bin 5.0
set core [$block getCoreArea]
set x0 [pse_microns [$core xMin]]
set y0 [pse_microns [$core yMin]]
set columns [expr {int(ceil([pse_microns [$core dx]] / $bin))}]
set rows    [expr {int(ceil([pse_microns [$core dy]] / $bin))}]
set used [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set column [expr {int(([pse_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x0) / $bin)}]
    set row    [expr {int(([pse_microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $y0) / $bin)}]
    dict incr used "$column,$row" [expr {[$master getWidth] * [$master getHeight]}]
}

set handle [open [file join $folder density.csv] w]
puts $handle "x0,y0,x1,y1,density"
set area [expr {[pse_dbu $bin] * double([pse_dbu $bin])}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set value [expr {[dict exists $used "$column,$row"] ? [dict get $used "$column,$row"] / $area : 0.0}]
        puts $handle [format "%.2f,%.2f,%.2f,%.2f,%.3f" [expr {$x0 + $column * $bin}] [expr {$y0 + $row * $bin}] \
            [expr {$x0 + ($column + 1) * $bin}] [expr {$y0 + ($row + 1) * $bin}] $value]
    }
}
close $handle
