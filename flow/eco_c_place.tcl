source flow/eco_common.tcl
set patched $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_eco_checkpoint $patched
read_eco_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# STARTING POINT
# Every placed cell is stepping B's. The ECO's cells are the ones without a place.
set start_insts {}
set new_insts {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        lappend new_insts $inst
        continue
    }
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
}
if {![llength $new_insts]} { error "no ECO cell to place" }
set fillers {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers

# PLACEMENT
# Each new cell starts at the middle of the pins that it connects, and legalization takes it to the
# nearest free site while every cell of stepping B is locked. Global routing follows the changes
# from its start, so the new cells' pins are connected again after it, which marks their nets.
foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [$other getAvgXY] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
    }
    $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $inst setPlacementStatus PLACED
}
global_route -start_incremental
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        $iterm connect $net
    }
}
foreach inst [[block] getInsts] {
    if {[dict exists $start_insts [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name]} { $inst setPlacementStatus [lindex [dict get $start_insts $name] 2] }
}
check_placement -verbose
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "placed %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# CHANGES
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} continue
    lassign [dict get $start_insts $name] master location status orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} { incr moved }
}
if {$moved} { error "$moved cells of stepping B moved or changed" }

# ROUTES
# The wires of every net that a new cell joins are taken out, and global routing gives them guides.
set touched {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "to route again: [$net getName]"
}
puts "nets to route again: [dict size $touched]"
global_connect
global_route -end_incremental

# FILL
# Stepping B's fill goes back wherever no new cell took its place, and new fill closes the gaps.
set changed_boxes [lmap inst $new_insts { $inst getBBox }]
set restored 0
foreach filler $fillers {
    lassign $filler name master_name location orient
    set master [[ord::get_db] findMaster $master_name]
    lassign $location x y
    set overlap 0
    foreach box $changed_boxes {
        if {$x < [$box xMax] && [$box xMin] < $x + [$master getWidth] && $y < [$box yMax] && [$box yMin] < $y + [$master getHeight]} {
            set overlap 1
            break
        }
    }
    if {$overlap} continue
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_C_FILL_ $fill_cells
global_connect
check_placement -verbose
puts "fill: $restored of [llength $fillers] cells of stepping B kept"

# TIMING
# Global-route parasitics on the new nets, the flow's wire values elsewhere
estimate_parasitics -global_routing
foreach scene {slow fast} {
    puts [format "%s corner: setup %+.3f ns, hold %+.3f ns" $scene [worst_slack max $scene] [worst_slack min $scene]]
}
foreach inst $new_insts {
    report_checks -path_delay max -through [get_pins [$inst getName]/X] -format full_clock_expanded -digits 3
    report_checks -path_delay min -through [get_pins [$inst getName]/X] -format full_clock_expanded -digits 3
}

stop_on_loose_supplies
restore_cut_resistance
write_db $out
