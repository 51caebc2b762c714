source flow/common.tcl

set east_tolerance 1.0                  ;# um from the core's east edge for an SRAM of the column

read_db $::env(FLOW_INPUT)

# SRAM COLUMN AND CHANNELS
# A channel runs between the pin rows of a facing pair, east of the column's west edge.
set core_right [microns [[[block] getCoreArea] xMax]]
set column {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$core_right - [microns [$box xMax]] >= $east_tolerance} continue
    lappend column [list [regsub {[./]u_macro$} [$inst getName] {}] [microns [$box xMin]] [microns [$box yMin]] [microns [$box yMax]]]
}
set column_west [tcl::mathfunc::min {*}[lmap entry $column { lindex $entry 1 }]]
set channels {}
foreach pair $sram_pairs {
    if {[llength $pair] != 2} continue
    lassign $pair lower upper
    set lower_entry [lsearch -inline -index 0 $column $lower]
    set upper_entry [lsearch -inline -index 0 $column $upper]
    if {$lower_entry eq "" || $upper_entry eq ""} { error "pair $pair is not in the column" }
    lappend channels [list $lower [lindex $lower_entry 3] [lindex $upper_entry 2]]
}

proc channel_of {x y} {
    if {$x < $::column_west} { return "" }
    foreach channel $::channels {
        lassign $channel name bottom top
        if {$y >= $bottom && $y <= $top} { return $name }
    }
    return ""
}

# CLOCK NETS
# Every net from the core clock port through buffers, inverters and clock gates, with the channel
# of each of its pins. A net that has pins in two channels joins them, round the mouths or round
# the column's east end, and a channel's sinks fed from outside the channel come in at its mouth.
set nets [list [[[block] findBTerm $core_clock] getNet]]
set seen {}
set joining {}
set fed {}
set clock_nets 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    incr clock_nets
    set in_channels {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        if {!$found} { set box [$inst getBBox]; set x [expr {([$box xMin] + [$box xMax]) / 2}]; set y [expr {([$box yMin] + [$box yMax]) / 2}] }
        set channel [channel_of [microns $x] [microns $y]]
        if {$channel ne "" && [$iterm isInputSignal]} { dict incr in_channels $channel }
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    if {[dict size $in_channels] > 1} { lappend joining [list [$net getName] $in_channels] }
    dict for {channel count} $in_channels { dict lappend fed $channel [$net getName] }
}

# REPORT
puts [format "column west edge at %.2f um, %d channels, %d clock nets" $column_west [llength $channels] $clock_nets]
foreach channel $channels {
    lassign $channel name bottom top
    set feeding [expr {[dict exists $fed $name] ? [llength [dict get $fed $name]] : 0}]
    puts [format "channel of %-14s y %7.2f to %7.2f um  fed by %d clock nets" $name $bottom $top $feeding]
}
foreach entry $joining {
    lassign $entry name in_channels
    puts "joins channels: $name ([join [lmap {channel count} $in_channels { format {%s %d} $channel $count }] {, }])"
}
puts "clock nets joining two channels: [llength $joining]"
if {[llength $joining]} { error "[llength $joining] clock nets join two channels" }
