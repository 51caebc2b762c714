source flow/common.tcl
set placed $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_checkpoint $placed
read_sdc $func_sdc

# DOMAINS
set domains [dict create $core_clock {} $bus_clock {}]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} { error "[$inst getName] is clocked from '$port', no clock of a chain" }
    dict lappend domains $port $inst
}

# ORDER BY LOCATION
# Flops are ranked by x into one strip for each chain. In a strip the chain runs north along its
# western half and back south along its eastern half, so both ends lie near the south edge, where
# the scan ports are.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc strips {insts count} {
    set ranked [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [centre $inst] 0] }]]
    set size [expr {double([llength $ranked]) / $count}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $ranked [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
        set half [expr {[llength $strip] / 2}]
        set north [lsort -integer -index 1 [lmap item [lrange $strip 0 [expr {$half - 1}]] { list [lindex $item 0] [lindex [centre [lindex $item 0]] 1] }]]
        set south [lsort -integer -decreasing -index 1 [lmap item [lrange $strip $half end] { list [lindex $item 0] [lindex [centre [lindex $item 0]] 1] }]]
        lappend chains [lmap item [concat $north $south] { lindex $item 0 }]
    }
    return $chains
}

# SYNCHRONIZERS
# A synchronizer's first stage is followed in its chain by the flop it feeds, so that its output
# reaches that flop alone and no chain ends on it.
# Timing-driven placement may leave a buffer between the two stages, which is followed too.
proc follower {inst} {
    set net [[$inst findITerm Q] getNet]
    set followers {}
    while {![llength $followers]} {
        set followers [lmap iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "D" || [[[$iterm getInst] getMaster] getName] ni $::scan_masters} continue
            $iterm getInst
        }]
        set buffers [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
            $iterm getInst
        }]
        if {[llength $followers] || [llength $buffers] != 1} break
        set net [[[lindex $buffers 0] findITerm X] getNet]
    }
    if {[llength $followers] != 1} { error "synchronizer stage [$inst getName] feeds [llength $followers] flops" }
    return [lindex $followers 0]
}

proc pair_synchronizers {chains} {
    set first_stages {}
    foreach chain $chains {
        foreach inst $chain {
            if {[string match "*.${::sync_first_stage}*" [$inst getName]]} { dict set first_stages $inst [follower $inst] }
        }
    }
    set moved [dict values $first_stages]
    lmap chain $chains {
        set paired {}
        foreach inst $chain {
            if {$inst in $moved} continue
            lappend paired $inst
            if {[dict exists $first_stages $inst]} { lappend paired [dict get $first_stages $inst] }
        }
        set paired
    }
}

set chains [pair_synchronizers [concat [strips [dict get $domains $core_clock] $core_chain_count] [list [dict get $domains $bus_clock]]]]
if {[llength $chains] != $bus_chain + 1} { error "[llength $chains] chains" }
foreach chain $chains {
    if {[string match "*.${sync_first_stage}*" [[lindex $chain end] getName]]} { error "a chain ends on [[lindex $chain end] getName]" }
}

# STITCH
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

# Cells left driving nothing once the ports are rewired, such as the ties of the RTL's scan outputs.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
    set source [driver $net]
    odb::dbNet_destroy $net
    if {$source eq ""} return
    set inst [$source getInst]
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue }]
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unloaded $input }
}

set scan_enable [port_net scan_en]
set report {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst [lindex $chains $chain] {
        foreach pin {SCD SCE} net [list $previous $scan_enable] {
            set iterm [$inst findITerm $pin]
            set tie [$iterm getNet]
            if {$tie ne "NULL"} {
                set source [driver $tie]
                if {[llength [$tie getBTerms]] || $source eq "" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
                    error "[$inst getName]/$pin carries logic, not a tie"
                }
                $iterm disconnect
                remove_unloaded $tie
            }
            $iterm connect $net
        }
        set previous [[$inst findITerm Q] getNet]
    }
    set bterm [[block] findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL"} { remove_unloaded $old }
    lappend report [format "chain %2d: %5d flops, from %s to %s" $chain [llength [lindex $chains $chain]] \
        [[lindex $chains $chain 0] getName] [[lindex $chains $chain end] getName]]
}
puts [join $report \n]

# SCAN ENABLE TREE
# At every level the loads are cut at the middle of the longer side of their bounding box until each
# part holds eight at most, and each part gets a buffer at its centre. Repair may not touch the tree,
# so its nets must be short as built. Groups of eight in chain order, and halves of equal count, both
# gave nets that reached across the SRAM rows, with up to 0.86 ns of slew at the slow corner.
# A net never takes its buffer's name, since a parasitics file could not tell their nodes apart.
proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc bisect {iterms size} {
    if {[llength $iterms] <= $size} { return [list $iterms] }
    set points [lmap iterm $iterms { list $iterm {*}[centre [$iterm getInst]] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set values [expr {$axis == 1 ? $xs : $ys}]
    set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
    set sorted [lsort -integer -index $axis $points]
    set cut [llength [lmap point $sorted { if {[lindex $point $axis] <= $middle} { set point } else continue }]]
    if {$cut == [llength $sorted]} { set cut [expr {$cut / 2}] }
    set sorted [lmap point $sorted { lindex $point 0 }]
    concat [bisect [lrange $sorted 0 $cut-1] $size] [bisect [lrange $sorted $cut end] $size]
}

proc span {net} {
    set points [lmap iterm [$net getITerms] { centre [$iterm getInst] }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set loads [lmap iterm [$scan_enable getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
    set master [[ord::get_db] findMaster [expr {$level ? $scan_trunk_buffer : $scan_leaf_buffer}]]
    set inputs {}
    set longest 0
    foreach group [bisect $loads $scan_enable_fanout] {
        set name scan_enable_${level}_[llength $inputs]
        set buffer [odb::dbInst_create [block] $master $name]
        set net [odb::dbNet_create [block] ${name}_net]
        foreach iterm $group { $iterm disconnect; $iterm connect $net }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $scan_enable
        lassign [centroid $group] x y
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set longest [tcl::mathfunc::max $longest [span $net]]
        lappend inputs [$buffer findITerm A]
    }
    puts [format "scan enable level %d: %4d %s, longest net %.0f um (half perimeter)" $level [llength $inputs] [$master getName] $longest]
    incr buffers [llength $inputs]
    set loads $inputs
    incr level
}
global_connect
puts "scan enable tree: $buffers buffers in $level levels"

# LEGALIZATION
# The new buffers stand at the centres of their loads; the whole placement is made legal here so
# that the checks after this stage see cells in rows and out of the keep-outs.
detailed_placement
check_placement

# CHECKS
estimate_parasitics -placement
stop_on_unconstrained
stop_on_loose_supplies
write_db $out
write_verilog [file rootname $out].v
write_def [file rootname $out].def
