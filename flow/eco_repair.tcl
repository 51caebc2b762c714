source flow/eco_common.tcl
set start $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_eco_checkpoint $start 1
read_eco_constraints
set_dont_use $dont_use
set_opt_config -keep_tie_cells 1
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_state {title} {
    puts "$title:"
    foreach scene {slow fast} {
        puts [format "  %s corner: setup %+.3f ns, hold %+.3f ns" $scene [worst_slack max $scene] [worst_slack min $scene]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
report_state "before the ECO"

# FIXED CELLS
# The SRAMs, the registers, the clock tree and both hand-built trees stay as stepping A left them.
set sram_insts [get_cells -hierarchical *u_macro]
set clock_insts [clock_tree_insts]
set_dont_touch $sram_insts
set_dont_touch [all_registers -cells]
set_dont_touch [lmap inst $clock_insts { get_cells [$inst getName] }]
hold_scan_enable_tree
hold_sram_clock_branch
puts "held: [llength $sram_insts] SRAMs, [llength [all_registers -cells]] clocked cells with the SRAMs, [llength $clock_insts] clock tree cells"

# STARTING POINT
set start_insts {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
}
set fillers {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
set connections {}
foreach net [[block] getNets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
global_route -start_incremental

# SLEW
# The scan enable tree is held against repair, which would take it apart. Its nets whose loads see
# more than the limit less the margin are opened to repair, with their drivers, and nothing else.
set slew_limit [expr {$slew_target * (100 - $eco_slew_margin) / 100.0}]
set opened {}
foreach net [get_nets scan_enable_*] {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set worst [tcl::mathfunc::max 0.0 {*}[lmap pin $loads { get_property $pin slew_max }]]
    if {$worst <= $slew_limit} continue
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    unset_dont_touch $net
    unset_dont_touch $driver
    lappend opened [format "%s (%.3f ns)" [get_full_name $net] $worst]
}
puts "scan enable nets opened to repair: [llength $opened]"
foreach line $opened { puts "  $line" }

# ROOM FOR RESIZED CELLS
# A cell of stepping A that repair makes wider must still fit where it stands, since no cell of
# stepping A may move. Where it would overlap a neighbour of stepping A or pass the end of its row,
# it takes its old size back and is held, and the repairs run again.
proc rows_of_start {} {
    set rows {}
    foreach inst [[block] getInsts] {
        if {![dict exists $::start_insts [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    return $rows
}

# A row's extent, by its lower edge; a cell that a new size takes past its row's end has no room either
set row_spans {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc blocked_resizes {} {
    set rows [rows_of_start]
    set blocked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_insts $name]} continue
        set master [lindex [dict get $::start_insts $name] 0]
        if {[[$inst getMaster] getName] eq $master} continue
        set box [$inst getBBox]
        if {![dict exists $::row_spans [$box yMin]]} { error "[$inst getName] stands on no row" }
        set inside 0
        foreach span [dict get $::row_spans [$box yMin]] {
            lassign $span row_x0 row_x1
            if {$row_x0 <= [$box xMin] && [$box xMax] <= $row_x1} { set inside 1 }
        }
        if {!$inside} {
            lappend blocked $inst $master
            continue
        }
        foreach cell [dict get $rows [$box yMin]] {
            lassign $cell x0 x1 other
            if {$other ne $inst && $x0 < [$box xMax] && [$box xMin] < $x1} {
                lappend blocked $inst $master
                break
            }
        }
    }
    return $blocked
}

# SETUP AND HOLD
# Setup repair may size and buffer, but takes out no buffer and leaves the clock tree alone. Hold
# is repaired at both corners to stepping B's uncertainty and a margin, and only where an endpoint
# misses the margin, since the repair also pads endpoints that meet it narrowly. A cell of
# stepping A that repair moved goes back to its place.
set held {}
for {set round 1} {1} {incr round} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -skip_buffer_removal -skip_last_gasp
    if {[tcl::mathfunc::min [worst_slack min slow] [worst_slack min fast]] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    set returned 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start_insts $name]} continue
        lassign [dict get $start_insts $name] master location status orient
        if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} continue
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr returned
    }
    if {$returned} { puts "round $round: $returned cells of stepping A back in their places" }
    set blocked [blocked_resizes]
    if {![llength $blocked]} break
    if {$round == 3} { error "[expr {[llength $blocked] / 2}] cells of stepping A still have no room for their new size" }
    foreach {inst master} $blocked {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set_dont_touch [get_cells [$inst getName]]
        lappend held [$inst getName]
    }
    puts "round $round: [expr {[llength $blocked] / 2}] cells without room take their old size back"
}
if {[llength $held]} { puts "held at their old size: [join $held {, }]" }

# POWER RECOVERY
# Where the settings ask for it, the hold buffers go one at a time, and each stays out only while
# hold at both corners keeps the margin, or the worst slack that it found. Repair leaves in place
# a buffer that drives a port or that the constraints name. A removed buffer's net
# keeps no parasitics of the removed part, so its data comes earlier than it will once routed,
# which errs on the side of hold. Cells off the critical paths are then downsized with a setup
# margin, and hold is repaired again where that took it below the margin.
if {[info exists eco_recover_power] && $eco_recover_power} {
    set_power_activity -input -activity $eco_recover_activity
    set power_before [lindex [sta::design_power [sta::cmd_scene]] 3]
    set hold_floor [expr {min($eco_hold_margin, [worst_slack min slow], [worst_slack min fast])}]
    set setup_floor [expr {min(0.0, [worst_slack max slow])}]
    set hold_names [lsort [lmap inst [[block] getInsts] {
        if {![string match hold* [$inst getName]] || ![dict exists $start_insts [$inst getName]]} continue
        $inst getName
    }]]
    set removed_hold {}
    foreach name $hold_names {
        set inst [[block] findInst $name]
        set master [[$inst getMaster] getName]
        set location [$inst getLocation]
        set load_iterms [lmap iterm [[[$inst findITerm X] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set loads [lmap iterm $load_iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        remove_buffers [list $name]
        if {[[block] findInst $name] ne "NULL"} continue
        if {[worst_slack min slow] >= $hold_floor && [worst_slack min fast] >= $hold_floor && [worst_slack max slow] >= $setup_floor} {
            lappend removed_hold $name
            continue
        }

        # The buffer goes back under its own name, which insert_buffer would extend with a number.
        insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name -net_name ${name}_net \
            -location [lmap value $location { microns $value }]
        set restored [[[[lindex $load_iterms 0] getNet] getFirstOutput] getInst]
        $restored rename $name
    }
    set power_hold [lindex [sta::design_power [sta::cmd_scene]] 3]
    puts [format "power recovery: %d of %d hold buffers removed" [llength $removed_hold] [llength $hold_names]]
    repair_timing -recover_power 100 -setup_margin $eco_recover_setup_margin

    # Downsizing can take a driver over its load's transition limit, such as the SRAM data inputs'
    # 0.595 ns, so the design rules are repaired again before hold.
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    if {[tcl::mathfunc::min [worst_slack min slow] [worst_slack min fast]] < $hold_floor} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    set power_after [lindex [sta::design_power [sta::cmd_scene]] 3]
    puts [format "power recovery at %.2f input activity: %.3f mW before, %.3f mW without the hold buffers, %.3f mW after downsizing" \
        $eco_recover_activity [expr {$power_before * 1e3}] [expr {$power_hold * 1e3}] [expr {$power_after * 1e3}]]
}

# PLACEMENT
# Every cell of stepping A is locked, so that only the ECO's new cells find places.
foreach inst [[block] getInsts] {
    if {[dict exists $start_insts [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name]} { $inst setPlacementStatus [lindex [dict get $start_insts $name] 2] }
}
check_placement -verbose

# CHANGES
set added {}
set resized {}
set moved {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} { lappend added $inst; continue }
    lassign [dict get $start_insts $name] master location status orient
    if {[[$inst getMaster] getName] ne $master} { lappend resized $inst }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $inst }
}
set removed [llength [lmap name [dict keys $start_insts] { if {[[block] findInst $name] eq "NULL"} { set name } else continue }]]
puts [format "ECO cells: %d added, %d resized, %d moved, %d removed, of %d" \
    [llength $added] [llength $resized] [llength $moved] $removed [dict size $start_insts]]
foreach inst [concat $added $resized] {
    puts [format "  %-32s %s" [$inst getName] [[$inst getMaster] getName]]
}

# ROUTES
# The wires of every net whose pins changed or moved are taken out, and global routing updates
# their guides.
set touched {}
foreach net [[block] getNets] {
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    if {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne $pins} { dict set touched $net 1 }
}
foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { dict set touched [$iterm getNet] 1 }
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets to route again: [dict size $touched]"
global_connect
global_route -end_incremental

# FILL
# Stepping A's fill goes back wherever no ECO cell took its place, and new fill closes the gaps
# that are left.
set changed_boxes [lmap inst [concat $added $resized $moved] { $inst getBBox }]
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
filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect
check_placement -verbose
puts "fill: $restored of [llength $fillers] cells of stepping A kept"

# REPORTS
report_state "after the ECO, before routing"
report_design_area

stop_on_loose_supplies
restore_cut_resistance
write_db $out
