source flow/common.tcl
set routed $::env(FLOW_INPUT)
set report $::env(FLOW_OUTPUT)
set scene $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)

# One corner and one mode a session, as sign-off times them.
set cells [expr {$scene eq "fast" ? $fast_corner : $corner}]
set macros [expr {$scene eq "fast" ? $sram_fast_corner : $corner}]
define_corners $scene
read_liberty -corner $scene $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters { read_liberty -corner $scene [macro_view lib $master _$macros.lib] }
read_db $routed
read_spef [file rootname $routed]_$scene.spef

# Another stepping's constraints are named by the start that its files share (FLOW_CONSTRAINTS).
set constraints constraints/$design
if {[info exists ::env(FLOW_CONSTRAINTS)]} { set constraints $::env(FLOW_CONSTRAINTS) }
set func_sdc $constraints.func.sdc
set ::clock_tree_built 1
read_sdc $constraints.$mode.sdc
set_propagated_clock [all_clocks]

proc report {script} {
    with_output_to_variable text { uplevel 1 $script }
    puts -nonewline $::output $text
    puts -nonewline $text
}

set output [open $report w]
puts $output "$mode mode, $scene corner, extracted parasitics"
report {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
    report_clock_latency -digits 3
}
puts $output "SRAM offset:\n[sram_offset]"
report { report_checks -path_delay max -group_path_count 3 -format full_clock -fields {slew cap fanout} -digits 3 }
report { report_checks -path_delay min -group_path_count 3 -format full_clock -fields {slew cap} -digits 3 }
close $output
