source flow/common.tcl
set tree $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_corner_checkpoint $tree
read_built_constraints
set_dont_use $dont_use
set_opt_config -keep_tie_cells 1
hold_scan_enable_tree cells
hold_sram_clock_branch cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE
# Metal2 and Metal3 are held well below their capacity, which shortens detailed routing. Overflow
# stops the stage.
foreach {layer adjustment} $global_route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
global_route -verbose

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

# REPAIR
estimate_parasitics -global_routing
puts "before repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
puts "after repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "SRAM offset:\n[sram_offset]"
report_design_area

global_connect
stop_on_loose_supplies
write_db $out
