source flow/common.tcl
set power_grid $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_checkpoint $power_grid
read_sdc $func_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
global_connect
stop_on_loose_supplies

report_design_area
write_db $out
