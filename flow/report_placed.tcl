source flow/common.tcl
set placed $::env(FLOW_INPUT)
set reports $::env(FLOW_OUTPUT)

read_checkpoint $placed
read_sdc $func_sdc
estimate_parasitics -placement

proc report {name script} {
    with_output_to_variable text { uplevel 1 $script }
    set file [open $::reports/$name.rpt w]
    puts -nonewline $file $text
    close $file
    puts $text
}

report summary {
    report_wns
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    report_design_area
}
report setup { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 }
report hold { report_checks -path_delay min -group_path_count 5 -digits 3 }
report endpoints { report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end }
report electrical {
    report_check_types -max_slew -max_capacitance -max_fanout
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report clocks { report_clock_properties }
