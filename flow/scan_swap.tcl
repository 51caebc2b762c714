source flow/common.tcl
set floorplan $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_checkpoint $floorplan

# SWAP
# The database can't swap to a master with more pins, so each flop is rebuilt as its scan twin
# under the same name, with the same nets on the shared pins. SCD and SCE stay open until stitching.
set swapped 0
foreach inst [[block] getInsts] {
    set flop [[$inst getMaster] getName]
    if {![dict exists $scan_twins $flop]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twins $flop]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    incr swapped
}
puts "swapped $swapped flops for their scan twins"

# Any other flop or latch would be left off the chains.
set left [lmap inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_d\[fl\]* $master] || $master in $scan_masters} continue
    $inst getName
}]
if {[llength $left]} { error "[llength $left] flops or latches have no scan twin, such as [lrange $left 0 4]" }

write_db $out
