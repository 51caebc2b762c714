source flow/eco_common.tcl
set mapped $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_eco_checkpoint $mapped
read_eco_constraints
set_dont_use $dont_use
hold_scan_enable_tree cells
hold_sram_clock_branch cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc cell_count {} { llength [[block] getInsts] }
set cells_before [cell_count]

# GUIDES
# The mapping stage left the nets whose pins changed without wires. Global routing in its
# incremental mode gives guides to the nets that change between its start and its end, so their
# pins are connected again in between.
global_route -start_incremental
set open {}
foreach net [[block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
    lappend open [$net getName]
}
if {![llength $open]} { error "no open net in $mapped" }
puts "nets to route: [llength $open] ([join $open {, }])"
global_route -end_incremental

# ROUTE
# The router keeps every sound wire of A0 and routes the open nets on Metal2 to Metal5.
set violations [file rootname $out].drc.rpt
detailed_route -output_drc $violations -verbose 1

# FILL
# A0's fill stays as it is. The fill command runs to show that no gap was opened, and the stage
# stops if it placed a cell.
filler_placement $fill_cells
global_connect
if {[cell_count] != $cells_before} { error "[expr {[cell_count] - $cells_before}] cells added at fill" }
puts "fill: no cell added, $cells_before cells as in A0"
check_placement -verbose
stop_on_loose_supplies

# CHECKS
detailed_route -check_only -output_drc $violations
check_antennas
check_wiring
set markers 0
if {[file exists $violations]} {
    set file [open $violations]
    set markers [regexp -all {violation type} [read $file]]
    close $file
}
puts "router violations after the ECO: $markers"
report_design_area

restore_cut_resistance
write_db $out
write_def [file rootname $out].def
write_verilog [file rootname $out].v
