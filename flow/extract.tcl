source flow/common.tcl
set routed $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_db $routed
restore_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out.nominal

# CORNERS
set file [open $out.nominal]
set nominal [read $file]
close $file
if {[string first "*C_UNIT 1 PF" $nominal] < 0} { error "no capacitance unit in the extracted parasitics" }
dict for {name scale} $capacitance_scale {
    set file [open [file rootname $out]_$name.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $file
}
file delete $out.nominal
set file [open $out w]
puts $file "parasitics of [file tail $routed] at [dict keys $capacitance_scale]"
close $file
