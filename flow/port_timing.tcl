source flow/common.tcl
set routed $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)
set view $::env(FLOW_CORNER)
set mode_sdc $::env(FLOW_SDC)
set spef $::env(FLOW_SPEF)

# The block's own timing at its ports, on the layout, parasitics and libraries of one timing view
# and with the mode's own constraints, driving cells included. Every time counts from the port
# pins, so the delay of the driving cells in front of the data and clock ports is taken off. The
# worst slack of each port's paths is written beside its time.
set_thread_count 2

# LIBRARIES
set library_corners [dict create \
    slow [list $corner $corner] \
    typ {typ_1p20V_25C typ_1p20V_25C} \
    fast [list $fast_corner $sram_fast_corner]]
lassign [dict get $library_corners $view] cells macros
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters { read_liberty [macro_view lib $master _$macros.lib] }
read_db $routed
read_spef $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# CLOCK PORTS
# Early and late arrival at each clock port, which is the delay of its driving cell. The report
# of a path from a clock's registers to its own registers gives the port twice, late at the
# launch and early at the capture.
set port_arrivals {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    with_output_to_variable text {
        report_checks -from [all_registers -clock $clock -clock_pins] -to [all_registers -clock $clock -data_pins] \
            -path_delay max -group_path_count 1 -format full_clock_expanded -digits 6
    }
    set delays [lmap {- delay} [regexp -all -inline -line "(\[-0-9.]+)\\s+\[-0-9.]+ \[\\^v] $clock \\(in\\)" $text] { set delay }]
    if {[llength $delays] < 2} { error "no launch and capture of $clock at its port:\n$text" }
    lassign $delays late early
    dict set port_arrivals $clock [list $early $late]
    puts [format "%s port: %.4f ns early, %.4f ns late, slew %.4f ns" $clock $early $late \
        [get_property [get_ports $clock] slew_max_rise]]
}

# Early and late arrival of the rising clock at a register's clock pin, from the pin.
set clock_pin_arrivals {}
proc clock_arrival {pin clock} {
    set name [get_full_name $pin]
    if {![dict exists $::clock_pin_arrivals $name,$clock]} {
        with_output_to_variable text { report_arrival -digits 6 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} { error "no rising $clock at $name" }
        lassign [dict get $::port_arrivals $clock] port_early port_late
        dict set ::clock_pin_arrivals $name,$clock [list [expr {$early - $port_early}] [expr {$late - $port_late}]]
    }
    dict get $::clock_pin_arrivals $name,$clock
}

proc ns {seconds} { expr {$seconds * 1e9} }

# INPUTS
# Setup: data path late, plus the library's setup or recovery time, less the clock path early.
# Hold: clock path late, plus the hold or removal time, less the data path early. The largest of
# the port's endpoints for each clock is the port's requirement.
set rows {}
set clock_ports [lmap clock [all_clocks] { get_name $clock }]
foreach port [get_ports [all_inputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach edge {rise fall} {
        foreach side {max min} check {setup hold} {
            set worst {}
            foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                set clock [get_property $end endpoint_clock]
                set clock_pin [get_property $end endpoint_clock_pin]
                if {$clock eq "" || $clock_pin eq ""} continue
                set clock [get_name $clock]
                set points [get_property $end points]
                set first [get_property [lindex $points 0] arrival]
                set last [get_property [lindex $points end] arrival]
                if {[get_full_name [get_property [lindex $points 0] pin]] ne $name} { error "a path from $name starts elsewhere" }
                lassign [clock_arrival $clock_pin $clock] early late
                set data [expr {$last - $first}]
                set margin [ns [$end margin]]
                set value [expr {$check eq "setup" ? $data + $margin - $early : $late + $margin - $data}]
                set slack [ns [$end slack]]
                if {[dict exists $worst $clock]} { set slack [expr {min($slack, [lindex [dict get $worst $clock] 2])}] }
                if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
                    dict set worst $clock [list $value [get_full_name [get_property $end endpoint]] $slack]
                }
                dict set worst $clock [lreplace [dict get $worst $clock] 2 2 $slack]
            }
            dict for {clock found} $worst {
                lassign $found value endpoint slack
                set clock_slew [get_property [get_ports $clock] [expr {$check eq "setup" ? "slew_min_rise" : "slew_max_rise"}]]
                set data_slew [get_property $port slew_${side}_$edge]
                lappend rows [list $name in $check $edge $clock $value $clock_slew $data_slew $slack $endpoint]
            }
        }
    }
}

# OUTPUTS
# Clock path and data path to the port, the latest for the maximum, the earliest for the minimum.
foreach port [get_ports [all_outputs]] {
    set name [get_full_name $port]
    set load [get_property [get_nets -of_objects $port] capacitance]
    foreach edge {rise fall} {
        foreach side {max min} {
            set worst {}
            foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
                set clock [get_property $end startpoint_clock]
                if {$clock eq ""} continue
                set clock [get_name $clock]
                lassign [dict get $port_arrivals $clock] early late
                set value [expr {[ns [$end data_arrival_time]] - ($side eq "max" ? $late : $early)}]
                set slack [ns [$end slack]]
                if {[dict exists $worst $clock]} { set slack [expr {min($slack, [lindex [dict get $worst $clock] 2])}] }
                if {![dict exists $worst $clock] || ($side eq "max" ? $value > [lindex [dict get $worst $clock] 0] : $value < [lindex [dict get $worst $clock] 0])} {
                    dict set worst $clock [list $value [get_full_name [get_property $end startpoint]] $slack]
                }
                dict set worst $clock [lreplace [dict get $worst $clock] 2 2 $slack]
            }
            dict for {clock found} $worst {
                lassign $found value startpoint slack
                set clock_slew [get_property [get_ports $clock] slew_${side}_rise]
                lappend rows [list $name out $side $edge $clock $value $clock_slew $load $slack $startpoint]
            }
        }
    }
}

set file [open $out w]
puts $file [join {port direction check edge clock time clock_slew slew_or_load slack object} \t]
foreach row $rows {
    lassign $row name direction check edge clock value clock_slew index slack object
    puts $file [join [list $name $direction $check $edge $clock [format %.5f $value] [format %.5f $clock_slew] [format %.5f $index] \
        [format %.5f $slack] $object] \t]
}
close $file
puts "[file tail $out]: [llength $rows] port times from [file tail $mode_sdc] at the $view corner"
