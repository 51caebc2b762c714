source flow/common.tcl

# A case from tests/cases may damage the layout first, to show that the check catches it.
read_db $::env(FLOW_INPUT)
if {[info exists ::env(FLOW_CASE)]} { source $::env(FLOW_CASE) }
set out [open $::env(FLOW_OUTPUT) w]

# CLOCK TREE
# Buffers, inverters and clock gates reached from the clock ports through their clock inputs, and
# the loads of every net that they and the ports drive.
set tree {}
set nets [lmap port [list $core_clock $bus_clock] { [[block] findBTerm $port] getNet }]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        lappend loads "[$inst getName]/$pin"
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]] || $pin ni {A CLK}} continue
        if {[dict exists $tree [$inst getName]]} continue
        dict set tree [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    set source [driver $net]
    set from [expr {$source eq "" ? [[lindex [$net getBTerms] 0] getName] : [[$source getInst] getName]}]
    puts $out [join [list clock_net $from {*}[lsort $loads]] \t]
}

# INSTANCES
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set kind cell
    if {[$master isBlock]} {
        set kind sram
    } elseif {[dict exists $tree [$inst getName]]} {
        set kind clock
    } elseif {[$master isSequential]} {
        set kind register
    } elseif {[$master isFiller]} {
        set kind fill
    }
    lassign [$inst getLocation] x y
    puts $out [join [list inst [$inst getName] [$master getName] $x $y [$inst getOrient] $kind] \t]
}

# POWER GRID
foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? [[$box getBlockVia] getName] : [[$box getTechLayer] getName]}]
            puts $out [join [list grid [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] \t]
        }
    }
}
close $out
puts "layout table of [file tail $::env(FLOW_INPUT)]: [dict size $tree] clock tree cells, [llength [[block] getInsts]] instances"
