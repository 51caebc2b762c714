source flow/common.tcl
set power_grid $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_checkpoint $power_grid
read_sdc $func_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }

global_placement -timing_driven -density $place_density

# The density limits of the channels and of the band under the column hold for global placement
# alone. The legalizer takes a partial blockage for a full one and would push the SRAM pin
# registers and ties out of the channels.
foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

estimate_parasitics -placement
global_connect
stop_on_loose_supplies

report_design_area
write_db $out
