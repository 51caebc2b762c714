source flow/eco_common.tcl
set global_routes $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_eco_checkpoint $global_routes
read_eco_constraints
set_dont_use $dont_use
hold_scan_enable_tree cells
hold_sram_clock_branch cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE
# The router keeps every sound wire of stepping A and routes the nets that the ECO changed.
set violations [file rootname $out].drc.rpt
detailed_route -output_drc $violations -verbose 1
global_connect
check_placement -verbose
stop_on_loose_supplies

# ANTENNAS
# Where the settings ask, the routed ECO keeps the margin below the antenna ratios that global
# routing keeps, with metal bridges alone, since fill holds the free sites. The router's check and
# sign-off's split a net's wire among its layers differently, by a few percent of the ratio.
if {$eco_antenna_bridges} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin -jumper_only
}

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
