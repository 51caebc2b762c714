source flow/eco_common.tcl
set start $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_eco_checkpoint $start 1
read_eco_constraints

# Register names keep the escapes of the netlist, as in u_apb.prdata_q\[0\]$_DFFE_PP0P_.
proc register {name} {
    set prefix "u_apb.$name\$"
    set found {}
    foreach inst [[block] getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] registers named u_apb.$name" }
    lindex $found 0
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "no driver on [$net getName]"
}

proc place_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    list [microns $x] [microns $y]
}

proc distance {a b} {
    lassign $a xa ya
    lassign $b xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# ID TERM
# Bits 27 to 31 of the read data come from ID alone. The load of bit 30 is an AND-OR gate whose AND
# pair holds the register's own output under the hold select, and whose OR input is the term: 1 on
# the setup edge of a read of ID that is neither a write nor refused, and 0 otherwise. Bit 27 takes
# the same term.
set term_bits {30 27}
set term ""
foreach bit $term_bits {
    set reg [register prdata_q\[$bit\]]
    set gate [[driver [[$reg findITerm D] getNet]] getInst]
    set own [[$reg findITerm Q] getNet]
    if {[[$gate getMaster] getName] ni {sg13g2_a21o_1 sg13g2_a21o_2}} { error "bit $bit is loaded by [[$gate getMaster] getName]" }
    if {$own ni [list [[$gate findITerm A1] getNet] [[$gate findITerm A2] getNet]]} { error "bit $bit does not hold through [$gate getName]" }
    set net [[$gate findITerm B1] getNet]
    if {$term eq ""} { set term $net } elseif {$net ne $term} { error "bits $term_bits take different terms" }
}
puts "ID term: [$term getName], the OR input of the load of bits $term_bits"

# The term and the nets that carry it ahead of its buffers are the candidate taps.
set term_taps [list $term]
set net $term
while {[regexp {^sg13g2_buf_} [[[[driver $net] getInst] getMaster] getName]]} {
    set net [[[[driver $net] getInst] findITerm A] getNet]
    lappend term_taps $net
}

# TARGETS
# Bits 0 and 4 take the term ahead of their flops. The term is 0 outside the setup edge, so an OR
# at the data pin leaves the hold and the write and error gating as they are.
set target_bits {0 4}
set targets {}
foreach bit $target_bits {
    set reg [register prdata_q\[$bit\]]
    dict set targets $bit [list $reg [[$reg findITerm D] getNet]]
    puts "bit $bit: [$reg getName], data from [[lindex [dict get $targets $bit] 1] getName]"
}

# SPARE CELLS
# A spare is free while every input sits on a tie cell and its output is open. Each bit takes a
# NOR2 of its old data and the term, and an inverter into the flop. All four come from one cluster,
# the one with the shortest legs to the flops, their data drivers and the term.
proc free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { return 0 }
        if {![regexp {^sg13g2_tie(hi|lo)$} [[[[driver $net] getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

set clusters {}
foreach inst [[block] getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_\\d+\$" [$inst getName] -> cluster]} continue
    if {![free $inst]} continue
    dict lappend clusters $cluster $inst
}
set wanted {sg13g2_nor2_1 2 sg13g2_inv_1 2}
set term_place [place_of [driver $term]]
set best ""
dict for {cluster members} $clusters {
    set ok 1
    dict for {master count} $wanted {
        if {[llength [lsearch -all [lmap inst $members { [$inst getMaster] getName }] $master]] < $count} { set ok 0 }
    }
    if {!$ok} continue
    set here [place_of [[lindex $members 0] findITerm A]]
    set legs [distance $here $term_place]
    dict for {bit target} $targets {
        lassign $target reg data
        set legs [expr {$legs + [distance $here [place_of [$reg findITerm D]]] + [distance $here [place_of [driver $data]]]}]
    }
    if {$best eq "" || $legs < $best_legs} {
        set best $cluster
        set best_legs $legs
    }
}
if {$best eq ""} { error "no cluster has two free NOR2 and two free inverters" }
set members [dict get $clusters $best]
set nors [lsearch -all -inline -exact -index 1 [lmap inst $members { list $inst [[$inst getMaster] getName] }] sg13g2_nor2_1]
set invs [lsearch -all -inline -exact -index 1 [lmap inst $members { list $inst [[$inst getMaster] getName] }] sg13g2_inv_1]
puts [format "spare cluster %s at %.2f %.2f um, %.1f um of legs in all" $best {*}[place_of [[lindex $members 0] findITerm A]] $best_legs]

# TRANSITION ESTIMATE
# Each tap driver's slow-corner transition with its new leg is its routed transition plus what the
# leg adds to the placement estimate of its net. New nets take the placement estimate alone.
proc slew {iterm} { get_property [get_pins [pin_name $iterm]] slew_max }

proc estimates {nets} {
    estimate_parasitics -placement
    set result {}
    foreach net $nets { dict set result [$net getName] [slew [driver $net]] }
    return $result
}

proc rewire {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    return $old
}

set data_nets [lmap bit $target_bits { lindex [dict get $targets $bit] 1 }]
set routed {}
foreach net [concat $term_taps $data_nets] { dict set routed [$net getName] [slew [driver $net]] }
set placed [estimates [concat $term_taps $data_nets]]

proc estimate {net with} {
    set name [$net getName]
    if {![dict exists $::routed $name]} { return [dict get $with $name] }
    expr {[dict get $::routed $name] + [dict get $with $name] - [dict get $::placed $name]}
}

# TERM TAP
# Each candidate that stays within the Liberty fanout limit with the NOR2 inputs added is tried on
# them, and the one with the lowest estimate is taken.
set fanout_limit 8
set choices {}
foreach tap $term_taps {
    set loads [llength [lsearch -all [lmap iterm [$tap getITerms] { $iterm isInputSignal }] 1]]
    if {$loads + [llength $nors] > $fanout_limit} {
        puts "term tap [$tap getName]: $loads loads, over the fanout limit of $fanout_limit with the NOR2 inputs"
        continue
    }
    set ties [lmap item $nors { rewire [[lindex $item 0] findITerm B] $tap }]
    set value [estimate $tap [estimates [list $tap]]]
    lappend choices [list $tap $value]
    puts [format "term tap %s (%s): routed %.3f ns, estimated with the leg %.3f ns" [$tap getName] \
        [[[[driver $tap] getInst] getMaster] getName] [dict get $routed [$tap getName]] $value]
    foreach item $nors tie $ties { rewire [[lindex $item 0] findITerm B] $tie }
}
if {![llength $choices]} { error "no term tap has room for the NOR2 inputs" }
lassign [lindex [lsort -real -index 1 $choices] 0] tap tap_estimate
puts "term tap chosen: [$tap getName]"

# NETLIST CHANGE
# The spares' inputs move off their ties, their outputs are connected, and each flop's data pin
# moves to its inverter. No cell is added, removed, resized or moved.
set new_nets {}
set used {}
set ties {}
foreach bit $target_bits item_nor $nors item_inv $invs {
    lassign [dict get $targets $bit] reg data
    set nor [lindex $item_nor 0]
    set inv [lindex $item_inv 0]
    set ored [odb::dbNet_create [block] eco_a1_prdata_${bit}_n]
    set loaded [odb::dbNet_create [block] eco_a1_prdata_${bit}_d]
    lappend ties [rewire [$nor findITerm A] $data] [rewire [$nor findITerm B] $tap] [rewire [$inv findITerm A] $ored]
    rewire [$nor findITerm Y] $ored
    rewire [$inv findITerm Y] $loaded
    rewire [$reg findITerm D] $loaded
    lappend new_nets $ored $loaded
    lappend used $nor $inv
    puts "bit $bit: [$nor getName] NOR2 of [$data getName] and [$tap getName], [$inv getName] into [$reg getName]/D"
}
set ties [lsort -unique $ties]

# Every tap driver and every spare output against the limit
set checked [concat [list $tap] $data_nets $new_nets]
set with [estimates $checked]
set misses 0
foreach net $checked {
    set value [estimate $net $with]
    set driver [driver $net]
    set verdict [expr {$value <= $slew_target ? "meets" : "MISS"}]
    if {$value > $slew_target} { incr misses }
    puts [format "transition %s %s (%s): %.3f ns estimated, limit %.2f ns" $verdict [$net getName] \
        [[[$driver getInst] getMaster] getName] $value $slew_target]
}
if {$misses} { puts "transition misses: $misses, listed above; no limit is relaxed" }

# ROUTES
# The wires of every net whose pins changed are taken out, the ties' nets among them, so that the
# routing stage finds them open.
set touched [lsort -unique [concat [list $tap] $data_nets $new_nets $ties]]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "to route: [$net getName]"
}
puts "nets to route: [llength $touched]"
puts "ECO netlist: [llength $used] spare cells used ([join [lmap inst $used { $inst getName }] {, }]), 0 cells added, [llength $new_nets] nets added"

restore_cut_resistance
write_db $out
write_verilog [file rootname $out].v
