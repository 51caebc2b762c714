source flow/common.tcl
set routed $::env(FLOW_INPUT)
set report $::env(FLOW_OUTPUT)
set scene $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set constraints $::env(FLOW_CONSTRAINTS)

# LAYOUT AND CONSTRAINTS
set cells [expr {$scene eq "fast" ? $fast_corner : $corner}]
set macros [expr {$scene eq "fast" ? $sram_fast_corner : $corner}]
define_corners $scene
read_liberty -corner $scene $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters { read_liberty -corner $scene [macro_view lib $master _$macros.lib] }
read_db $routed
read_spef [file rootname $routed]_$scene.spef

set func_sdc $constraints.func.sdc
set ::clock_tree_built 1
read_sdc $constraints.$mode.sdc
set_propagated_clock [all_clocks]

# CAUSE GROUPS
# Each failing endpoint goes to the first rule that matches its check, start pin and end pin
# (glob patterns on full names, ports by their own names). An endpoint that no rule takes is
# unassigned, and the session then fails after its report is written.
set port_names {cand_* cost_* ref_* dec_* psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}
set rules [list \
    {reset inputs}          max_delay             {rst_n presetn}                  * \
    {clock crossings}       max_delay             *                                * \
    {core reset recovery}   {recovery removal}    u_rst_core.*                     * \
    {APB reset recovery}    {recovery removal}    u_rst_apb.*                      * \
    {SRAM reads}            {setup hold}          *u_macro/A_DOUT*                 * \
    {ports}                 {setup hold}          $port_names                      * \
    {ports}                 {setup hold}          *                                $port_names \
    {ports}                 {setup hold}          *                                u_*_skid.* \
    {rate and compare}      {setup hold}          u_compare.*                      * \
    {rate and compare}      {setup hold}          *                                u_compare.* \
    {crossbar registers}    {setup hold}          *                                u_xbar.* \
    {head queue}            {setup hold}          *                                u_ref.u_queue.* \
    {fetch control}         {setup hold}          {u_walk.* u_ref.*}               u_ref.* \
]
# A test can replace the rules with a file of its own.
if {[info exists ::env(FLOW_RULES)]} { source $::env(FLOW_RULES) }

proc matches {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

proc cause {check start end} {
    foreach {group checks starts ends} $::rules {
        if {$check in $checks && [matches $start $starts] && [matches $end $ends]} { return $group }
    }
    return unassigned
}

proc check_of {path side} {
    if {[$path is_path_delay]} { return [expr {$side eq "max" ? "max_delay" : "min_delay"}] }
    if {[string match */RESET_B [get_full_name [get_property $path endpoint]]]} {
        return [expr {$side eq "max" ? "recovery" : "removal"}]
    }
    return [expr {$side eq "max" ? "setup" : "hold"}]
}

proc arrival {path} { get_property [lindex [get_property $path points] end] arrival }

# The worst path of every failing endpoint. An endpoint timed in more than one path group keeps its
# worst path, as the timer's own total does.
proc failing {side} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        if {$slack >= 0.0} continue
        set end [get_full_name [get_property $path endpoint]]
        if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} continue
        set start [get_full_name [get_property $path startpoint]]
        dict set worst $end [list $slack $start [check_of $path $side]]
    }
    return $worst
}

proc timer_figure {command side} {
    with_output_to_variable text { $command -$side -digits 4 }
    if {![regexp "$side (\[-0-9.]+)" $text -> figure]} { error "no figure from $command -$side:\n$text" }
    return $figure
}

proc paths {args} { find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 }

proc worst_of {paths {filter {}}} {
    set found {}
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        if {$filter ne "" && ![string match $filter $end]} continue
        if {$found eq "" || [get_property $path slack] < [get_property $found slack]} { set found $path }
    }
    return $found
}

# One line for the record, and the path in full with the report's other paths
proc path_line {label path} {
    if {$path eq ""} { error "$label: no path" }
    set side [expr {[string match {*removal*} $label] ? "min" : "max"}]
    with_output_to_variable text {
        report_checks -path_delay $side -from [get_property $path startpoint] -to [get_property $path endpoint] -format full_clock -digits 3
    }
    lappend ::details "PATH OF $label" $text
    format "%-34s slack %7.3f ns  arrival %7.3f ns  %s -> %s" $label [get_property $path slack] [arrival $path] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set output [open $report w]
proc out {text} {
    puts $::output $text
    puts $text
}

out "A0 at the fast grade's constraints: $mode mode, $scene corner, [file tail $constraints].$mode.sdc, extracted parasitics"
out "clk period [format %.3f [get_property [get_clocks clk] period]] ns"

# FAILING ENDPOINTS BY CAUSE
set details {}
set endpoints {}
set unassigned 0
foreach side {max min} {
    set ends [failing $side]
    set totals {}
    dict for {end figures} $ends {
        lassign $figures slack start check
        set group [cause $check $start $end]
        lappend endpoints [format "%-22s %-9s %7.3f  %s -> %s" $group $check $slack $start $end]
        if {$group eq "unassigned"} {
            incr unassigned
            out "unassigned $check [format %.3f $slack] $start -> $end"
        }
        set key [list $group $check]
        if {![dict exists $totals $key]} { dict set totals $key [list 0 0.0 0.0 $end $start] }
        lassign [dict get $totals $key] count worst tns worst_end worst_start
        if {$slack < $worst} { set worst $slack; set worst_end $end; set worst_start $start }
        dict set totals $key [list [incr count] $worst [expr {$tns + $slack}] $worst_end $worst_start]
    }

    # The groups must add up to the timer's own total.
    set grouped 0.0
    dict for {key figures} $totals { set grouped [expr {$grouped + [lindex $figures 2]}] }
    set timer [timer_figure report_tns $side]
    out [format "%s: worst slack %.3f ns, %d failing endpoints, TNS %.3f ns, timer's TNS %.3f ns" \
        [expr {$side eq "max" ? "setup" : "hold"}] [timer_figure report_worst_slack $side] [dict size $ends] $grouped $timer]
    if {abs($grouped - $timer) > 0.005 * max(1, [dict size $ends])} { error "the groups' TNS $grouped differs from the timer's $timer" }

    foreach key [lsort -index 0 [dict keys $totals]] {
        lassign $key group check
        lassign [dict get $totals $key] count worst tns worst_end worst_start
        out [format "group %-22s %-10s endpoints %5d  worst %7.3f ns  TNS %9.3f ns  worst at %s -> %s" \
            $group $check $count $worst $tns $worst_start $worst_end]
        with_output_to_variable text { report_checks -path_delay $side -to [get_pins $worst_end] -format full_clock -digits 3 }
        lappend details "WORST PATH OF $group ($check)" $text
    }
}

# RESETS AND CROSSINGS
set reset_ports [get_ports {rst_n presetn}]
foreach port {rst_n presetn} {
    out [path_line "reset input $port" [worst_of [paths -from [get_ports $port] -path_delay max]]]
}
if {$mode eq "func"} {
    set core_sync [get_cells u_rst_core.*]
    out [path_line "core reset recovery" [worst_of [paths -from $core_sync -path_delay max] */RESET_B]]
    out [path_line "core reset removal" [worst_of [paths -from $core_sync -path_delay min] */RESET_B]]
    out [path_line "crossing clk to pclk" [worst_of [paths -from [get_clocks clk] -to [get_clocks pclk] -path_delay max]]]
    out [path_line "crossing pclk to clk" [worst_of [paths -from [get_clocks pclk] -to [get_clocks clk] -path_delay max]]]
}

# LINE BUFFER READ AND SRAM CLOCK
if {$mode eq "func"} {
    foreach memory {u_lb_pix u_lb_mode} {
        set outputs [get_pins -of_objects [sram $memory] -filter "direction == output"]
        out [path_line "$memory read" [worst_of [paths -through $outputs -path_delay max]]]
        set clock_pin [get_pins -of_objects [sram $memory] -filter "name == A_CLK"]
        lassign [clock_arrival $clock_pin $scene] early late
        out [format "%-34s early %7.3f ns  late %7.3f ns" "$memory clock arrival" $early $late]
    }
    out "SRAM clock against the register leaves:\n[sram_offset]"
}

# PORT PATHS
# The time left inside the block is the period less the port's budget and the setup uncertainty.
if {$mode eq "func"} {
    set sides {
        west  clk  3.8 {cand_valid cand_data[*] cand_word[*] cand_last cost_valid cost_data[*]} {cand_ready cost_ready}
        north clk  4.2 {ref_ready} {ref_valid ref_data[*] ref_last}
        east  clk  4.6 {dec_ready} {dec_valid dec_data[*]}
        APB   pclk 8.0 {psel penable pwrite paddr[*] pwdata[*]} {prdata[*] pready pslverr}
    }
    foreach {side clock budget inputs outputs} $sides {
        set inside [expr {[get_property [get_clocks $clock] period] - $budget - 0.25}]
        out [format "%-34s inside %.3f ns" "$side ports" $inside]
        out [path_line "  $side inputs" [worst_of [paths -from [get_ports $inputs] -path_delay max]]]
        out [path_line "  $side outputs" [worst_of [paths -to [get_ports $outputs] -path_delay max]]]
    }
}

foreach {title text} $details {
    puts $output "\n$title\n$text"
}
puts $output "\nFAILING ENDPOINTS"
puts $output [join [lsort $endpoints] \n]
out "unassigned endpoints $unassigned"
close $output
if {$unassigned} { error "$unassigned failing endpoints in no cause group" }
