source flow/common.tcl
set stitched $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_checkpoint $stitched
read_sdc $func_sdc

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "no cell $name" }
    return $found
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# COUNT
set standard_cells 0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} { incr standard_cells }
}
set clusters [expr {max(1, round($spare_share * $standard_cells / [llength $spare_cluster]))}]

# CHANNELS
# One or more clusters on the middle line of each channel, clear of the pin rows at either side.
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set column [concat {*}$sram_pairs]
set channels {}
set sites {}
foreach pair $sram_pairs {
    lassign $pair lower upper
    set box [[sram $lower] getBBox]
    set next [expr {$upper ne "" ? $upper : [lindex $column [expr {[lsearch -exact $column $lower] + 1}]]}]
    set top [expr {$next eq "" ? $core_top : [microns [[[sram $next] getBBox] yMin]]}]
    set left [microns [$box xMin]]
    set bottom [microns [$box yMax]]
    lappend channels [list $left $bottom $core_right $top]
    for {set index 0} {$index < $spare_channel_clusters} {incr index} {
        lappend sites [list [expr {$left + ($core_right - $left) * ($index + 0.5) / $spare_channel_clusters}] [expr {($bottom + $top) / 2}]]
    }
}

# LOGIC REGION
# A regular grid over the core, without the SRAMs, their keep-outs and the channels. The pitch is
# the one whose points outside them come nearest to the clusters left over.
set blocked $channels
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
proc grid_points {pitch} {
    set points {}
    for {set y [expr {$::core_bottom + $pitch / 2}]} {$y < $::core_top} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$::core_left + $pitch / 2}]} {$x < $::core_right} {set x [expr {$x + $pitch}]} {
            if {![inside $x $y $::blocked]} { lappend points [list $x $y] }
        }
    }
    return $points
}
set wanted [expr {max(1, $clusters - [llength $sites])}]
set pitch [expr {sqrt(($core_right - $core_left) * ($core_top - $core_bottom) / $wanted)}]
set best {}
for {set round 0} {$round < 40} {incr round} {
    set points [grid_points $pitch]
    if {![llength $best] || abs([llength $points] - $wanted) < abs([llength $best] - $wanted)} {
        set best $points
        set best_pitch $pitch
    }
    if {[llength $points] == $wanted} break
    set pitch [expr {$pitch * sqrt(double([llength $points]) / $wanted) * (1.0 + 0.01 * ($round % 3))}]
}
set sites [concat $best $sites]

# CLUSTERS
# The cells of a cluster stand side by side on the row nearest to their site, and the legalizer
# then finds them free sites. Inputs of NAND and AND gates and the flop's clear are tied high, all
# others low, and no tie drives more than the fanout limit. Outputs stay open.
set tie_fanout $clock_cluster_size
set spares {}
set ties 0
proc tie {name value loads x y} {
    set inst [odb::dbInst_create [block] [master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] $name]
    set net [odb::dbNet_create [block] ${name}_net]
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
    foreach iterm $loads { $iterm connect $net }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

set cluster 0
foreach site $sites {
    lassign $site x y
    set width 0.0
    foreach name $spare_cluster { set width [expr {$width + [microns [[master $name] getWidth]]}] }
    set x [expr {max($core_left, $x - $width / 2)}]
    set y [expr {$core_bottom + round(($y - $core_bottom) / [microns [[master [lindex $spare_cluster 0]] getHeight]]) * [microns [[master [lindex $spare_cluster 0]] getHeight]]}]
    set inputs {0 {} 1 {}}
    set members {}
    set index 0
    foreach name $spare_cluster {
        set inst [odb::dbInst_create [block] [master $name] ${spare_prefix}${cluster}_$index]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        lappend members $inst
        set x [expr {$x + [microns [[master $name] getWidth]]}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set high [expr {[[$iterm getMTerm] getName] eq "RESET_B" || [regexp {^sg13g2_(nand|and)} $name]}]
            dict lappend inputs $high $iterm
        }
        incr index
    }
    foreach value {0 1} word {low high} {
        set loads [dict get $inputs $value]
        set count [expr {([llength $loads] + $tie_fanout - 1) / $tie_fanout}]
        for {set part 0} {$part < $count} {incr part} {
            set group [lrange $loads [expr {$part * [llength $loads] / $count}] [expr {($part + 1) * [llength $loads] / $count - 1}]]
            lappend members [tie ${spare_prefix}${cluster}_tie_${word}_$part $value $group $x $y]
            incr ties
        }
    }
    lappend spares {*}$members
    incr cluster
}
global_connect

# LEGALIZATION
# The spare cells are then fixed where they stand, and held against repair.
detailed_placement
foreach inst $spares { $inst setPlacementStatus FIRM }
set_dont_touch [get_cells ${spare_prefix}*]
check_placement

# LIST
set file [open [file dirname $out]/spare_cells.tsv w]
puts $file "instance\tmaster\tx_um\ty_um"
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $file [format "%s\t%s\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $file
puts [format "spare cells: %d in %d clusters of %d (%.2f%% of %d standard cells), %d tie cells, grid pitch %.1f um" \
    [expr {$cluster * [llength $spare_cluster]}] $cluster [llength $spare_cluster] \
    [expr {100.0 * $cluster * [llength $spare_cluster] / $standard_cells}] $standard_cells $ties $best_pitch]

estimate_parasitics -placement
stop_on_loose_supplies
write_db $out
write_def [file rootname $out].def
write_verilog [file rootname $out].v
