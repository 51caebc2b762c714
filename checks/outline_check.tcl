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

# MOUTH BLOCKAGES
# The share of each partial blockage west of the SRAM column that cells may not fill, as the area
# gate counts it. Channel and band blockages at the column are left to the cells.
set column_left {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend column_left [[$inst getBBox] xMin] }
}
set blocked 0.0
if {[llength $column_left]} {
    set column_left [tcl::mathfunc::min {*}$column_left]
    foreach blockage [[block] getBlockages] {
        set density [$blockage getMaxDensity]
        if {$density <= 0.0 || $density >= 100.0} continue
        set box [$blockage getBBox]
        if {[$box xMin] >= $column_left} continue
        set blocked [expr {$blocked + [microns [$box dx]] * [microns [$box dy]] * (100.0 - $density) / 100.0}]
    }
}
set start [expr {($cell_area + $macro_area + $blocked) / ($width * $height)}]

# The target holds at the floorplan, before placement. A placed database only reports its share.
# A level that keeps another level's outline is held to the target as a ceiling and reports its
# start, which its own cells may leave below the band.
if {$placed} {
    puts "placed: $figure"
} elseif {[info exists ::env(FLOW_UTILIZATION_CEILING)]} {
    puts [format "floorplan: %s, %.3f with %.0f um2 of mouth blockages" $figure $start $blocked]
    verdict [expr {$start <= $target_utilization + 1e-9}] \
        [format "floorplan: start %.3f of the kept core, at most %.3f" $start $target_utilization]
} else {
    verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance + 1e-9}] \
        [format "floorplan: %s, target %.2f +/- %.2f" $figure $target_utilization $utilization_tolerance]
}

if {$failures} { error "$failures outline targets missed" }
