source flow/common.tcl

set failures 0
proc verdict {ok what} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] $what"
    if {!$ok} { incr ::failures }
}

# TARGETS
set target_utilization 0.56
set utilization_tolerance 0.01
set target_aspect 1.3

# A case from tests/cases may damage the layout first, to show that the check catches it.
read_db $::env(FLOW_INPUT)
if {[info exists ::env(FLOW_CASE)]} { source $::env(FLOW_CASE) }

# OUTLINE
set core [[block] getCoreArea]
set die [[block] getDieArea]
foreach {name box} [list core $core die $die] {
    puts [format "outline: %s (%.2f %.2f) to (%.2f %.2f) um, %.2f x %.2f um" $name \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        [microns [$box dx]] [microns [$box dy]]]
}
set width [microns [$core dx]]
set height [microns [$core dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
verdict [expr {$aspect <= $target_aspect}] [format "aspect %.3f, at most %.1f" $aspect $target_aspect]

# UTILIZATION
# Standard cells after scan and the SRAMs, over the core. Fill and antenna cells are not counted,
# and a flop that is not yet swapped counts at the size of its scan twin.
set cell_area 0.0
set macro_area 0.0
set placed 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {[dict exists $scan_twins [$master getName]]} { set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]] }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$inst isPlaced]} { incr placed }
    }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
set figure [format "cells %.0f um2, SRAMs %.0f um2, utilization %.3f" $cell_area $macro_area $utilization]

# The target holds at the floorplan, before placement. A placed database only reports its share.
if {$placed} {
    puts "placed: $figure"
} else {
    verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance + 1e-9}] \
        [format "floorplan: %s, target %.2f +/- %.2f" $figure $target_utilization $utilization_tolerance]
}

if {$failures} { error "$failures outline targets missed" }
