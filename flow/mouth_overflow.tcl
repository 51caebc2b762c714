source flow/common.tcl

set mouth_reach 60.0                    ;# um on either side of the column's west edge
set east_tolerance 1.0                  ;# um from the core's east edge for an SRAM of the column
set map_square 100.0                    ;# um, the squares of the congestion map outside the mouths
set map_lines 12

read_db $::env(FLOW_INPUT)

# GCELL USAGE
# Global routing leaves its capacity and usage of every gcell and layer in the database, with the
# layer adjustments counted as usage, so the overflow summed here is the router's own figure.
set grid [[block] getGCellGrid]
if {$grid eq "NULL"} { error "no global route in $::env(FLOW_INPUT): it has no gcell grid" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [[block] getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set layers [lmap layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer
}]

set overflow {}
set usage 0.0
for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
    set centre_x [microns [expr {([lindex $grid_x $x] + [lindex $grid_x $x+1]) / 2}]]
    for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
        set tracks 0
        set by_layer {}
        foreach layer $layers {
            set used [$grid getUsage $layer $x $y]
            set usage [expr {$usage + $used}]
            set over [expr {int($used - [$grid getCapacity $layer $x $y])}]
            if {$over > 0} {
                incr tracks $over
                dict incr by_layer [$layer getName] $over
            }
        }
        if {$tracks} {
            lappend overflow [list $centre_x [microns [expr {([lindex $grid_y $y] + [lindex $grid_y $y+1]) / 2}]] $tracks $by_layer]
        }
    }
}
if {$usage == 0.0} { error "no global route in $::env(FLOW_INPUT): its gcells carry no wire" }

# SRAM COLUMN
# The column is every SRAM against the core's east edge. Each SRAM's pin row is on the edge that
# its signal pins are nearer to.
proc pin_side {inst} {
    set box [$inst getBBox]
    set pins 0
    set sum 0.0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr pins
    }
    if {!$pins} { error "[$inst getName] has no signal pins" }
    expr {$sum / $pins > ([$box yMin] + [$box yMax]) / 2.0 ? "top" : "bottom"}
}

proc wrapper {inst} { regsub {[./]u_macro$} [$inst getName] {} }

set core_right [microns [[[block] getCoreArea] xMax]]
set column {}
set aside {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set entry [list [wrapper $inst] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [pin_side $inst]]
    if {$core_right - [microns [$box xMax]] < $east_tolerance} { lappend column $entry } else { lappend aside $entry }
}
if {![llength $column]} { error "no SRAM stands against the core's east edge" }
set column [lsort -real -index 2 $column]
set column_west [tcl::mathfunc::min {*}[lmap entry $column { lindex $entry 1 }]]
set core_top [microns [[[block] getCoreArea] yMax]]
set core_bottom [microns [[[block] getCoreArea] yMin]]

# CHANNELS
# A channel runs from a pin row to the next SRAM of the column, or to the core edge. A facing
# pair shares one channel, named after both.
set channels {}
for {set index 0} {$index < [llength $column]} {incr index} {
    lassign [lindex $column $index] name left bottom right top side
    if {$side eq "top"} {
        set next [lindex $column $index+1]
        set span [list $top [expr {$next eq "" ? $core_top : [lindex $next 2]}]]
    } else {
        set previous [expr {$index ? [lindex $column $index-1] : ""}]
        set span [list [expr {$previous eq "" ? $core_bottom : [lindex $previous 4]}] $bottom]
    }
    set span [lmap value $span { format %.2f $value }]
    if {[dict exists $channels $span]} { dict lappend channels $span $name } else { dict set channels $span [list $name] }
}

# MOUTHS
# A mouth is the part of a channel within reach of the column's west edge, on both sides of it.
# An SRAM off the column has a mouth of the same reach beyond its pin row, over its width. A gcell
# counts once, for the first mouth that holds its centre.
set mouths {}
dict for {span names} $channels {
    lassign $span bottom top
    lappend mouths [list "mouth [join $names { }]" [expr {$column_west - $mouth_reach}] $bottom [expr {$column_west + $mouth_reach}] $top]
}
foreach entry $aside {
    lassign $entry name left bottom right top side
    if {$side eq "top"} { set span [list $top [expr {$top + $mouth_reach}]] } else { set span [list [expr {$bottom - $mouth_reach}] $bottom] }
    lappend mouths [list "aside $name" $left [lindex $span 0] $right [lindex $span 1]]
}

set counts [lrepeat [llength $mouths] 0]
set total 0
set squares {}
foreach cell $overflow {
    lassign $cell x y tracks by_layer
    incr total $tracks
    set in_mouth 0
    for {set index 0} {$index < [llength $mouths]} {incr index} {
        lassign [lindex $mouths $index] label left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            lset counts $index [expr {[lindex $counts $index] + $tracks}]
            set in_mouth 1
            break
        }
    }
    if {$in_mouth} continue
    set key [list [expr {int($x / $map_square)}] [expr {int($y / $map_square)}]]
    dict set squares $key tracks [expr {[dict exists $squares $key tracks] ? [dict get $squares $key tracks] + $tracks : $tracks}]
    dict for {layer over} $by_layer { dict set squares $key $layer [expr {[dict exists $squares $key $layer] ? [dict get $squares $key $layer] + $over : $over}] }
}

# REPORT
puts [format "column west edge at %.2f um, mouths reach %.1f um on either side, gcells of %.2f um" \
    $column_west $mouth_reach [microns [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]]
foreach mouth $mouths count $counts {
    lassign $mouth label left bottom right top
    puts [format "%-40s y %7.2f to %7.2f um  %6d tracks" $label $bottom $top $count]
}
puts [format "total mouths %d tracks" [tcl::mathop::+ {*}$counts]]

# CONGESTION MAP ELSEWHERE
# Overflow outside the mouths in squares of the map, fullest first
set ranked [lsort -integer -decreasing -index 1 [lmap key [dict keys $squares] { list $key [dict get $squares $key tracks] }]]
foreach entry [lrange $ranked 0 [expr {$map_lines - 1}]] {
    lassign $entry key tracks
    lassign $key column row
    set layers [lmap {layer over} [dict remove [dict get $squares $key] tracks] { format "%s %d" $layer $over }]
    puts [format "square x %6.0f to %6.0f um, y %6.0f to %6.0f um  %6d tracks  (%s)" [expr {$column * $map_square}] \
        [expr {($column + 1) * $map_square}] [expr {$row * $map_square}] [expr {($row + 1) * $map_square}] $tracks [join $layers {, }]]
}
puts [format "total elsewhere %d tracks" [expr {$total - [tcl::mathop::+ {*}$counts]}]]
puts [format "total layout %d tracks on %d gcells" $total [llength $overflow]]
