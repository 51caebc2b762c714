source flow/common.tcl
set routed $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)
set view $::env(FLOW_CORNER)
set mode_sdc $::env(FLOW_SDC)
set spef $::env(FLOW_SPEF)

# The chip team gets constraints that read alone: every file that an SDC sources is written into
# it, and each port delay that counts from a clock's mean arrival at the registers is written as a
# number for this corner, from the parasitics of the corner's timing view.
set_thread_count 2

# LIBRARIES
set library_corners [dict create \
    slow [list $corner $corner] \
    typ {typ_1p20V_25C typ_1p20V_25C} \
    fast [list $fast_corner $sram_fast_corner]]
lassign [dict get $library_corners $view] cells macros
define_corners $view
read_liberty -corner $view $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters { read_liberty -corner $view [macro_view lib $master _$macros.lib] }
read_db $routed
read_spef $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# TEXT
# Project files are written in place of their source line. A file from outside the project is the
# sign-off helper, whose procedures are resolved below.
proc flattened {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set lines {}
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
            if {[file pathtype $sourced] eq "relative"} { lappend lines {*}[flattened $sourced] }
            continue
        }
        lappend lines $line
    }
    return $lines
}

# Early and late arrival of a clock at a pin, in ns.
proc arrival {clock pin} {
    with_output_to_variable text { report_arrival -scene $::view -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} { error "no arrival of $clock at [get_full_name $pin]" }
    list $early $late
}

# ARRIVALS
# An input delay from a reference pin adds the pin's late arrival to the maximum and its early
# arrival to the minimum. An output delay takes the early arrival off the maximum and the late one
# off the minimum.
set references {}
set lines {}
foreach line [flattened $mode_sdc] {
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        lassign [at_mean_arrival $clock] - - - pin
        lassign [arrival $clock $pin] early late
        dict set references $name [list $clock $early $late]
        lappend lines "# $clock reaches [get_full_name $pin], the register nearest its mean arrival, $early ns (early) to $late ns" \
            "# (late) after its port at the $view corner. Port delays on $clock count from that register."
        continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) ([-0-9.]+) (.*)$} $line -> command name side delay rest]} {
        if {![dict exists $references $name]} { error "no arrival for \$$name in '$line'" }
        lassign [dict get $references $name] clock early late
        set edge [expr {($command eq "set_input_delay") == ($side eq "-max") ? $late : $early}]
        set delay [expr {$command eq "set_input_delay" ? $delay + $edge : $delay - $edge}]
        set line [format "%s -clock %s %s %.4f %s" $command $clock $side $delay $rest]
    }
    lappend lines $line
}
set text [string trimleft [join $lines \n] \n]
foreach pattern {at_mean_arrival mean_clock_arrival {\{\*\}\$} {^\s*source\s}} {
    if {[regexp -line $pattern $text]} { error "'$pattern' is left in the constraints of $mode_sdc" }
}

set file [open $out w]
puts $file $text
close $file
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
puts "[file tail $out]: [dict size $references] clocks written out at the $view corner"
