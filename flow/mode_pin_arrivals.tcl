source flow/common.tcl
set routed $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)
set view $::env(FLOW_CORNER)
set mode_sdc $::env(FLOW_SDC)
set spef $::env(FLOW_SPEF)

# Both modes hold scan_en and test_mode constant, so no view times them. For the change between
# shift and capture the chip needs their arrivals at every load behind their buffer trees, which
# are measured here from the pins, with the constraints' driving cells and derates.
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

# The case analysis is lifted so that both pins switch, and each gets an arrival at 0 ns.
set mode_pins {scan_en test_mode}
unset_case_analysis [get_ports $mode_pins]
set_input_delay 0 -clock clk [get_ports $mode_pins]

# LOADS
# The leaves of a pin's tree: every input behind it that is not a buffer or inverter, with the
# number of inverters on the way.
proc leaves {port} {
    set found {}
    set nets [list [list [get_nets -of_objects [get_ports $port]] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inverted
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set buffer [get_property $cell is_buffer]
            set inverter [get_property $cell is_inverter]
            if {!$buffer && !$inverter} {
                lappend found [list $pin $inverted]
                continue
            }
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend nets [list [get_nets -of_objects $output] [expr {$inverted ^ $inverter}]]
        }
    }
    return $found
}

# The delay of the driving cell, which the timer counts into the arrival at the pin itself, for a
# rising and a falling pin, early and late.
proc pin_arrivals {port} {
    set found {}
    foreach edge {rise fall} {
        foreach side {min max} {
            set end [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -unconstrained] 0]
            if {$end eq ""} { error "no path from $port" }
            set first [lindex [get_property $end points] 0]
            if {[get_full_name [get_property $first pin]] ne $port} { error "the path from $port starts elsewhere" }
            dict set found $edge $side [get_property $first arrival]
        }
    }
    return $found
}

# ARRIVALS
set lines {}
foreach port $mode_pins {
    set at_pin [pin_arrivals $port]
    set kinds {}
    foreach leaf [leaves $port] {
        lassign $leaf pin inverted
        with_output_to_variable text { report_arrival -digits 6 $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
            error "no arrival from $port at [get_full_name $pin]:\n$text"
        }
        set from_rise [expr {$inverted ? "fall" : "rise"}]
        set from_fall [expr {$inverted ? "rise" : "fall"}]
        set early [expr {min($rise_early - [dict get $at_pin $from_rise min], $fall_early - [dict get $at_pin $from_fall min])}]
        set late [expr {max($rise_late - [dict get $at_pin $from_rise max], $fall_late - [dict get $at_pin $from_fall max])}]
        set kind "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin name]"
        set name [get_full_name $pin]
        if {![dict exists $kinds $kind]} {
            dict set kinds $kind [list 0 $early $name $late $name]
        }
        lassign [dict get $kinds $kind] count earliest earliest_pin latest latest_pin
        if {$early < $earliest} { set earliest $early; set earliest_pin $name }
        if {$late > $latest} { set latest $late; set latest_pin $name }
        dict set kinds $kind [list [incr count] $earliest $earliest_pin $latest $latest_pin]
    }
    if {![dict size $kinds]} { error "$port reaches no load" }

    set total 0
    set earliest inf
    set latest -inf
    dict for {kind figures} $kinds {
        lassign $figures count early early_pin late late_pin
        incr total $count
        if {$early < $earliest} { set earliest $early; set earliest_pin $early_pin }
        if {$late > $latest} { set latest $late; set latest_pin $late_pin }
        lappend lines [format "%-10s %-26s %6d %8.3f %8.3f  %s  %s" $port $kind $count $early $late $early_pin $late_pin]
    }
    lappend lines [format "%-10s %-26s %6d %8.3f %8.3f  %s  %s" $port all $total $earliest $latest $earliest_pin $latest_pin]
    foreach edge {rise fall} {
        lappend lines [format "%-10s %-26s %6s %8.3f %8.3f  transition %.3f ns" $port "pin ($edge, driving cell)" "" \
            [dict get $at_pin $edge min] [dict get $at_pin $edge max] [get_property [get_ports $port] slew_max_$edge]]
    }
}

set file [open $out w]
puts $file "# Arrivals from the pin (ns) at the $view corner, [file tail $spef], driving cells and derates of [file tail $mode_sdc]"
puts $file [format "%-10s %-26s %6s %8s %8s  %s  %s" pin load count earliest latest "earliest at" "latest at"]
puts $file [join $lines \n]
close $file
puts [join [lsearch -all -inline $lines "* all *"] \n]
