source flow/eco_common.tcl
set start $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_db $start

proc register {name} {
    set found [lsearch -all -inline -glob [lmap inst [[block] getInsts] { $inst getName }] "u_walk.$name\$*"]
    if {[llength $found] != 1} { error "[llength $found] registers named u_walk.$name" }
    [block] findInst [lindex $found 0]
}

# PORT FIX
# The patched RTL registers cost_ready from its old next state and from port_done_next, so that the
# ready stays low until the CU's last word has been transferred. Stepping B's netlist already holds
# both: the first at the data pin of cost_ready_q, the second at the data pin of port_done_q. One
# AND gate between them and the data pin of cost_ready_q makes the new next state.
set ready [register cost_ready_q]
set done [register port_done_q]
set old_next [[$ready findITerm D] getNet]
set done_next [[$done findITerm D] getNet]
puts "cost_ready_q: [$ready getName], data from [$old_next getName]"
puts "port_done_q: [$done getName], data from [$done_next getName]"

# Stepping B holds its registers under dont_touch, which also bars new connections to them. The
# hold is lifted for the rewiring and set again.
set held [$ready isDoNotTouch]
$ready setDoNotTouch 0
set gate [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_and2_1] eco_c_cost_ready]
set next [odb::dbNet_create [block] eco_c_cost_ready_next]
[$ready findITerm D] disconnect
[$ready findITerm D] connect $next
[$gate findITerm A] connect $old_next
[$gate findITerm B] connect $done_next
[$gate findITerm X] connect $next
$ready setDoNotTouch $held
global_connect

foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts [format "  %-4s %s" [[$iterm getMTerm] getName] [$net getName]]
}
puts "ECO netlist: 1 cell and 1 net added"
write_db $out
