source flow/common.tcl
set placed $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_corner_checkpoint $placed
read_sdc $func_sdc
set_dont_use $dont_use
hold_scan_enable_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

proc centre_of {iterm} { lmap value [lrange [$iterm getAvgXY] 1 2] { microns $value } }

# TIE TREES
# Placement repair buffers a tie whose fanout is too large, such as the one that holds the clears
# of the registers without reset. The timer gives a constant net no slew, so repair never sizes
# such a tree, while sign-off finds its edges far too slow. Each group of up to eight neighbouring
# loads gets a tie cell of its own instead, and repair is told to keep them apart. Ties held by
# don't-touch, such as those of the spare cells, are left as they are.
proc tie_loads {net value} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
            lappend ::tie_tree $inst
            set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            lappend loads {*}[tie_loads $output [expr {$kind eq "buf" ? $value : !$value}]]
        } else {
            lappend loads [list $iterm $value]
        }
    }
    return $loads
}

set tie_tree {}
set groups {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} continue
    set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] { $iterm isOutputSignal }] 1]] getNet]
    set before [llength $tie_tree]
    set loads [tie_loads $net [expr {$master eq "sg13g2_tiehi"}]]
    if {[llength $tie_tree] == $before} continue
    lappend tie_tree $inst
    foreach load $loads {
        lassign $load iterm value
        lassign [centre_of $iterm] x y
        dict lappend groups [list $value [expr {int($x / $tie_group_span)}] [expr {int($y / $tie_group_span)}]] $iterm
    }
}
foreach inst $tie_tree {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { odb::dbNet_destroy $net } else { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
}
set ties 0
dict for {key iterms} $groups {
    set value [lindex $key 0]
    set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    for {set start 0} {$start < [llength $iterms]} {incr start $clock_cluster_size} {
        set group [lrange $iterms $start [expr {$start + $clock_cluster_size - 1}]]
        set name tie_[expr {$value ? "high" : "low"}]_$ties
        set tie [odb::dbInst_create [block] $master $name]
        set net [odb::dbNet_create [block] ${name}_net]
        [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm isOutputSignal }] 1]] connect $net
        foreach iterm $group { $iterm connect $net }
        set points [lmap iterm $group { centre_of $iterm }]
        $tie setLocation [dbu [mean [lmap point $points { lindex $point 0 }]]] [dbu [mean [lmap point $points { lindex $point 1 }]]]
        $tie setPlacementStatus PLACED
        incr ties
    }
}
puts "tie trees: [llength $tie_tree] cells removed, $ties tie cells for [tcl::mathop::+ 0 {*}[lmap {key iterms} $groups { llength $iterms }]] loads"
set_opt_config -keep_tie_cells 1
global_connect

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that its load and drive stay the same
# whatever the logic behind it.
buffer_ports

# The reset pins' buffers stay under dont_touch in every later stage. Timing repair otherwise
# removes them as it removes other buffers, and a clear pin then meets the pin itself.
foreach port {rst_n presetn} {
    foreach iterm [[[[block] findBTerm $port] getNet] getITerms] { [$iterm getInst] setDoNotTouch 1 }
}
detailed_placement
estimate_parasitics -placement

proc branch_buffer {name master input x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    set master [$inst getMaster]
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $net
}

# SRAM CLOCK BRANCH
# The SRAMs come off the port on a branch of their own, ahead of the register tree: a root at the
# port, a repeater, a hub on the column's west side and a leaf at the mouth of each channel for the
# pair's two clock pins. The hub's wire then runs only along the column, which keeps the five
# leaves close in time. The register tree is built without them.
set clock_net [[[block] findBTerm $core_clock] getNet]
set leaves {}
foreach pair $sram_pairs {
    set pins [lmap name $pair { [sram $name] findITerm A_CLK }]
    foreach iterm $pins { $iterm disconnect }
    lappend leaves [list $pins [mean [lmap iterm $pins { lindex [centre_of $iterm] 1 }]]]
}
set column_west [tcl::mathfunc::min {*}[lmap pair $sram_pairs { microns [[[sram [lindex $pair 0]] getBBox] xMin] }]]
set hub_x [expr {$column_west - $macro_halo - 10.0}]
set hub_y [mean [lmap leaf $leaves { lindex $leaf 1 }]]
set port_box [[lindex [[[block] findBTerm $core_clock] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set core_bottom [microns [[[block] getCoreArea] yMin]]

set root [branch_buffer clock_sram_root $sram_branch_buffer $clock_net $port_x [expr {$core_bottom + 5.0}]]
set repeater [branch_buffer clock_sram_repeater $sram_branch_buffer $root \
    [expr {($port_x + $hub_x) / 2}] [expr {($core_bottom + $hub_y) / 2}]]
set hub [branch_buffer clock_sram_hub $sram_branch_buffer $repeater $hub_x $hub_y]
set index 0
foreach leaf $leaves {
    lassign $leaf pins y
    set net [branch_buffer clock_sram_leaf_$index $sram_leaf_buffer $hub $hub_x $y]
    foreach iterm $pins { $iterm connect $net }
    incr index
}

# An SRAM beside the column gets a leaf of its own just off its pin edge, at its clock pin.
foreach aside $sram_aside {
    set inst [sram [lindex $aside 0]]
    set iterm [$inst findITerm A_CLK]
    $iterm disconnect
    lassign [centre_of $iterm] x y
    set outward [expr {[$inst getOrient] eq "MX" ? 1.0 : -1.0}]
    set net [branch_buffer clock_sram_leaf_$index $sram_leaf_buffer $hub $x [expr {$y + $outward * ($macro_halo + 5.0)}]]
    $iterm connect $net
    incr index
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "SRAM branch, before the register tree:"
foreach inst [get_cells clock_sram_*] {
    set box [[[block] findInst [get_full_name $inst]] getBBox]
    puts [format "  %-22s at %7.1f %7.1f um" [get_full_name $inst] [microns [$box xMin]] [microns [$box yMin]]]
}
foreach scene {slow fast} {
    set start [lindex [clock_arrival [get_pins clock_sram_root/X] $scene] 1]
    set arrivals [lmap pin [sram_clock_pins] { expr {[lindex [clock_arrival $pin $scene] 1] - $start} }]
    puts [format "  %s: root output to SRAM clock pins %.3f to %.3f ns" $scene [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# REGISTER TREE
# The branch root is off the port while the tree is built, so that the builder neither balances it
# nor buffers it.
set root_input [[[block] findInst clock_sram_root] findITerm A]
$root_input disconnect
set leaf_option [expr {[info exists clock_leaf_buffer] ? [list -sink_clustering_buffer $clock_leaf_buffer] : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $sram_branch_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew {*}$leaf_option
$root_input connect $clock_net
set ::clock_tree_built 1

# CHANNEL FEEDS
# Where the settings name a feed buffer, a channel between a facing pair takes its clock only from
# its west mouth. A tree net whose loads stand in two channels, or in a channel when its driver
# stands in another, gets a buffer at the west mouth of each such channel for the loads inside it. No
# branch then joins two channels, whose wires would run round the column's east end.
if {[info exists channel_feed_buffer]} {
    set channels {}
    foreach pair $sram_pairs {
        if {[llength $pair] != 2} continue
        set boxes [lmap name $pair { [sram $name] getBBox }]
        lappend channels [list [lindex $pair 0] [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMax }]]] \
            [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box yMin }]]]]
    }
    proc channel_at {iterm} {
        set box [[$iterm getInst] getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$x < $::column_west} { return "" }
        foreach channel $::channels {
            lassign $channel name bottom top
            if {$y >= $bottom && $y <= $top} { return $channel }
        }
        return ""
    }
    set tree_nets {}
    set pending [list $clock_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp)_} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    set feeds 0
    foreach net $tree_nets {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} continue
        set groups {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set channel [channel_at $iterm]
            if {$channel ne ""} { dict lappend groups $channel $iterm }
        }
        set own [channel_at $output]
        if {[dict size $groups] == 0 || ([dict size $groups] == 1 && ($own eq "" || [dict exists $groups $own]))} continue
        dict for {channel iterms} $groups {
            lassign $channel name bottom top
            set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
            insert_buffer -buffer_cell $channel_feed_buffer -load_pins $pins -buffer_name clock_feed_$name \
                -net_name clock_feed_${name}_net -location [list [expr {$column_west - $macro_halo - 5.0}] [expr {($bottom + $top) / 2}]]
            incr feeds
        }
    }
    detailed_placement
    puts "channel feeds: $feeds buffers at the channels' west mouths"
}
hold_sram_clock_branch
estimate_parasitics -placement

# SRAM OFFSET
# DIN and BM hold is checked with stepping B's uncertainty at both corners. Until it keeps the hold
# margin too, buffers go ahead of the register tree one at a time, which delays every register
# against the SRAMs. The stage stops if the SRAM inputs still miss hold.
set offset_margin [expr {[info exists sram_offset_margin] ? $sram_offset_margin : $hold_margin}]
set delays 0
while {1} {
    set worst [tcl::mathfunc::min [sram_hold slow] [sram_hold fast]]
    puts [format "SRAM input hold with %d delay buffers: %+.3f ns" $delays $worst]
    if {$worst >= $offset_margin || $delays == $clock_delay_limit} break
    set loads [lmap iterm [$clock_net getITerms] {
        if {[[$iterm getInst] getName] eq "clock_sram_root"} continue
        set iterm
    }]
    set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pins -buffer_name clock_delay_$delays -net_name clock_delay_${delays}_net \
        -location [list $port_x [expr {$core_bottom + 5.0 + 5.0 * ($delays + 1)}]]
    incr delays
    detailed_placement
    estimate_parasitics -placement
}
report_checks -path_delay min -to [sram_inputs] -scenes fast -format full_clock -digits 3 -fields {slew cap}
puts "SRAM offset with $delays delay buffers ahead of the register tree:"
puts [sram_offset]
if {$worst < 0} { error [format "SRAM input hold misses by %.3f ns with stepping B's uncertainty" $worst] }

# REPAIR
# The port budgets follow the tree, so the constraints are read again now that it stands.
read_built_constraints
set_dont_use $dont_use
hold_scan_enable_tree
hold_sram_clock_branch
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_latency -clock $core_clock -digits 3
foreach scene {slow fast} {
    puts [format "%s corner: setup %+.3f ns, hold %+.3f ns" $scene [worst_slack max $scene] [worst_slack min $scene]]
}
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "SRAM offset after repair:"
puts [sram_offset]
report_design_area

global_connect
stop_on_loose_supplies
write_db $out
write_def [file rootname $out].def
