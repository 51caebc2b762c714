source flow/common.tcl

set failures 0
proc verdict {ok what} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] $what"
    if {!$ok} { incr ::failures }
}

# TARGETS
set target_utilization 0.56
set utilization_below 0.01              ;# placed cells may only add to the floorplan's share
set utilization_above 0.06              ;# repair and the scan enable tree, before the clock tree
set target_aspect 1.3
set target_top_layer Metal5
set target_supply_layer TopMetal1
set target_channel {90 110}
set target_back_gap {10 15}
set target_chains 17
set target_fanout 8

# SETTINGS
verdict [expr {$utilization == $target_utilization}] "settings: utilization $utilization"
verdict [expr {$max_aspect <= $target_aspect}] "settings: aspect at most $max_aspect"
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    verdict [string match *-$target_top_layer $range] "settings: $name $range"
}
verdict [expr {$channel >= [lindex $target_channel 0] && $channel <= [lindex $target_channel 1]}] "settings: channel $channel um"
verdict [expr {$pair_gap >= [lindex $target_back_gap 0] && $pair_gap <= [lindex $target_back_gap 1]}] "settings: least back gap $pair_gap um"
verdict [expr {$core_chain_count + 1 == $target_chains && $bus_chain == $core_chain_count}] "settings: $core_chain_count core chains and bus chain $bus_chain"

# A case from tests/cases may damage the layout first, to show that the check catches it.
read_checkpoint $::env(FLOW_INPUT)
if {[info exists ::env(FLOW_CASE)]} { source $::env(FLOW_CASE) }

# OUTLINE
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
set used 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed_utilization [expr {$used / ($width * $height)}]
verdict [expr {$placed_utilization >= $target_utilization - $utilization_below && $placed_utilization <= $target_utilization + $utilization_above}] \
    [format "outline: utilization %.3f" $placed_utilization]
set aspect [expr {max($width, $height) / min($width, $height)}]
verdict [expr {$aspect <= $target_aspect}] [format "outline: %.1f x %.1f um, aspect %.3f" $width $height $aspect]

# SRAM COLUMN
# Pairs from south to north, each lower macro mirrored and each upper one upright, against the
# east edge, with a channel between the pin rows of a pair and a narrow gap between pairs.
# An SRAM without a partner faces the back of the next pair across its channel.
set previous_top ""
set column [concat {*}$sram_pairs]
foreach pair $sram_pairs {
    lassign $pair lower upper
    set boxes {}
    foreach name $pair orientation [lrange {MX R0} 0 [llength $pair]-1] {
        set inst [sram $name]
        set box [$inst getBBox]
        verdict [expr {[$inst getOrient] eq $orientation}] "sram: $name is [$inst getOrient]"
        verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "sram: $name is fixed"
        verdict [expr {$core_right - [microns [$box xMax]] < 1.0}] "sram: $name against the east edge"
        lappend boxes [microns [$box yMin]] [microns [$box yMax]]
    }
    if {$upper eq ""} {
        set next [lindex $column [expr {[lsearch -exact $column $lower] + 1}]]
        lappend boxes [expr {$next eq "" ? $core_top : [microns [[[sram $next] getBBox] yMin]]}] ""
    }
    lassign $boxes lower_bottom lower_top upper_bottom upper_top
    set gap [expr {$upper_bottom - $lower_top}]
    verdict [expr {$gap >= [lindex $target_channel 0] && $gap <= [lindex $target_channel 1]}] [format "sram: channel of %s %.2f um" $pair $gap]
    if {$previous_top ne ""} {
        set back [expr {$lower_bottom - $previous_top}]
        verdict [expr {$back >= [lindex $target_back_gap 0] && $back <= [lindex $target_back_gap 1]}] [format "sram: back gap under %s %.2f um" $lower $back]
    }
    set previous_top $upper_top
}
set column_left $core_right
set column_bottom $core_top
foreach pair $sram_pairs {
    foreach name $pair {
        set box [[sram $name] getBBox]
        set column_left [expr {min($column_left, [microns [$box xMin]])}]
        set column_bottom [expr {min($column_bottom, [microns [$box yMin]])}]
    }
}

# SRAMS BESIDE THE COLUMN
# Each stands west of the column with its pin edge level with that of the column SRAM that it is
# named beside, and no other SRAM lies within a channel's width beyond its pin edge.
foreach aside $sram_aside {
    lassign $aside name beside orientation
    set inst [sram $name]
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq $orientation}] "sram: $name is [$inst getOrient]"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "sram: $name is fixed"
    verdict [expr {[microns [$box xMax]] <= $column_left - [lindex $target_back_gap 0]}] [format "sram: %s west of the column, %.2f um from it" $name [expr {$column_left - [microns [$box xMax]]}]]
    set pin_edges [lmap item [list $inst [sram $beside]] {
        microns [expr {[$item getOrient] eq "MX" ? [[$item getBBox] yMax] : [[$item getBBox] yMin]}]
    }]
    set step [expr {abs([lindex $pin_edges 0] - [lindex $pin_edges 1])}]
    verdict [expr {$step < [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]}] [format "sram: pin edge of %s %.2f um from that of %s" $name $step $beside]
    set facing [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
    set edge [lindex $pin_edges 0]
    set far [expr {$edge + $facing * [lindex $target_channel 0]}]
    set blocked {}
    foreach other [[block] getInsts] {
        if {![[$other getMaster] isBlock] || $other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && \
            [microns [$other_box yMin]] < max($edge, $far) && min($edge, $far) < [microns [$other_box yMax]]} { lappend blocked [$other getName] }
    }
    if {$far > $core_top || $far < $core_bottom} { lappend blocked "the core edge" }
    verdict [expr {![llength $blocked]}] "sram: pins of $name face logic [lrange $blocked 0 2]"
}

# KEEP-OUTS
# No cell lies within the halo of an SRAM, and the halo is blocked for placement.
set intruders {}
set halos {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend halos [list [$inst getName] [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
            [expr {min([$box xMax] + [dbu $macro_halo], [$core xMax])}] [expr {min([$box yMax] + [dbu $macro_halo], [$core yMax])}]]
    }
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { lappend intruders [$inst getName] }
    }
}
verdict [expr {![llength $intruders]}] "keep-outs: [llength $intruders] cells inside SRAM halos [lrange $intruders 0 2]"
foreach halo $halos {
    lassign $halo name x0 y0 x1 y1
    set covered 0
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { set covered 1 }
    }
    verdict $covered "keep-outs: halo of $name blocked"
}

# PINS
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { return $box } }
    return ""
}
set die [[block] getDieArea]
set sides {}
foreach bterm [[block] getBTerms] {
    set box [pin_box $bterm]
    if {$box eq ""} { dict lappend sides none [$bterm getName]; continue }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[$box getTechLayer] getName]
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend sides [expr {$layer eq $target_supply_layer ? "supply" : "supply_off"}] $name
        continue
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { dict lappend sides layer $name }
    if {[$box xMin] == [$die xMin]} {
        dict lappend sides west $name
    } elseif {[$box xMax] == [$die xMax]} {
        dict lappend sides [expr {$y < $column_bottom ? "east" : "east_column"}] $name
    } elseif {[$box yMax] == [$die yMax]} {
        dict lappend sides [expr {$x < $column_left ? "north" : "north_column"}] $name
    } elseif {[$box yMin] == [$die yMin]} {
        set middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
        dict lappend sides [expr {abs($x - $middle) < $width / 4 ? "south" : "south_aside"}] $name
    } else {
        dict lappend sides inside $name
    }
}
foreach {side group} [list west $west_pins north $north_pins east $east_pins south $south_pins] {
    set misplaced {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[regsub {\[\d+\]$} $name {}] ni $group} continue
        if {![dict exists $sides $side] || $name ni [dict get $sides $side]} { lappend misplaced $name }
    }
    verdict [expr {![llength $misplaced]}] "pins: [llength $misplaced] of the $side group off their stretch [lrange $misplaced 0 3]"
}
foreach {kind words} {none "without a pin" layer "on a layer other than Metal2 to Metal5" inside "off the die edge" supply_off "supply pins off TopMetal1"} {
    set names [expr {[dict exists $sides $kind] ? [dict get $sides $kind] : {}}]
    verdict [expr {![llength $names]}] "pins: [llength $names] $words [lrange $names 0 3]"
}
verdict [dict exists $sides supply] "pins: supply pins on $target_supply_layer"

# SUPPLY LAYERS
set high {}
foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $target_supply_layer] getRoutingLevel]} {
                lappend high [[$box getTechLayer] getName]
            }
        }
    }
}
verdict [expr {![llength $high]}] "grid: [llength $high] shapes above $target_supply_layer"

# SCAN CHAINS
# Each chain is followed from its scan input through SCD and Q to its scan output.
set flops {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { dict set flops [$inst getName] 0 }
}
proc net_of_port {name} {
    set bterm [[block] findBTerm $name]
    expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}
}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [net_of_port "scan_in\[$chain\]"]
    set end [net_of_port "scan_out\[$chain\]"]
    set clocks {}
    set length 0
    set last ""
    while {$net ne "NULL" && $net ne $end} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        dict incr flops [$next getName]
        lappend clocks [[$next findITerm CLK] getNet]
        set last [$next getName]
        incr length
        set net [[$next findITerm Q] getNet]
    }
    set complete [expr {$net ne "NULL" && $net eq $end && $length > 0}]
    verdict $complete "chain $chain: $length flops from scan_in to scan_out"
    if {!$complete} continue
    verdict [expr {![string match "*.${sync_first_stage}*" $last]}] "chain $chain: ends on $last"
    set expected [expr {$chain == $bus_chain ? $bus_clock : $core_clock}]
    set domains [lsort -unique [lmap clock $clocks { clock_port $clock }]]
    verdict [expr {$domains eq [list $expected]}] "chain $chain: domain $domains"
    lappend lengths($expected) $length
}
set stray [dict keys [dict filter $flops value 0]]
set twice [dict keys [dict filter $flops script {name count} { expr {$count > 1} }]]
verdict [expr {![llength $stray]}] "chains: [llength $stray] flops on no chain [lrange $stray 0 2]"
verdict [expr {![llength $twice]}] "chains: [llength $twice] flops on two chains"
if {[info exists lengths($core_clock)]} {
    set shortest [tcl::mathfunc::min {*}$lengths($core_clock)]
    set longest [tcl::mathfunc::max {*}$lengths($core_clock)]
    verdict [expr {$longest - $shortest <= 0.02 * $longest + 2}] "chains: core chains of $shortest to $longest flops"
}

# SCAN ENABLE
set overloaded {}
set net [net_of_port scan_en]
set queue [list $net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] > $target_fanout} { lappend overloaded [$net getName] }
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[string match scan_enable_* [$inst getName]]} { lappend queue [[$inst findITerm X] getNet] }
    }
}
verdict [expr {![llength $overloaded]}] "scan enable: [llength $overloaded] nets over a fanout of $target_fanout"

if {$failures} { error "$failures floorplan or scan targets missed" }
puts "floorplan and scan targets met"
