source flow/common.tcl
set stitched $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_checkpoint $stitched
read_sdc $func_sdc
set_dont_use $dont_use
hold_scan_enable_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
# Slew is repaired to the tighter limit of the next stepping, which costs little here.
set_max_transition $slew_target [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZATION
# Improvement moves cells enough to lengthen some wires, so slew is repaired once more after it.
detailed_placement
improve_placement
repair_design
detailed_placement
check_placement -verbose

global_connect
stop_on_illegal_macros
stop_on_loose_supplies
write_db $out
write_def [file rootname $out].def
write_verilog [file rootname $out].v
