source flow/common.tcl
set routed $::env(FLOW_INPUT)
set report $::env(FLOW_OUTPUT)
set scene $::env(FLOW_CORNER)

# One corner a session, functional mode, on the extracted parasitics
set cells [expr {$scene eq "fast" ? $fast_corner : $corner}]
set macros [expr {$scene eq "fast" ? $sram_fast_corner : $corner}]
define_corners $scene
read_liberty -corner $scene $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters { read_liberty -corner $scene [macro_view lib $master _$macros.lib] }
read_db $routed
read_spef [file rootname $routed]_$scene.spef
set ::clock_tree_built 1
read_sdc $eco_func_sdc
set_propagated_clock [all_clocks]

# USED SPARES AND THEIR NETS
# A spare is in use once its output is connected. Its nets are the ones that the ECO changed, and
# the paths through its output are the new ones.
set used {}
set nets {}
foreach inst [[block] getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set connected 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set connected 1 }
    }
    if {!$connected} continue
    lappend used $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
    }
}
if {![llength $used]} { error "no used spare cell in $routed" }

set output [open $report w]
puts $output "functional mode, $scene corner, extracted parasitics"
set worst_slew 0.0
foreach name [lsort [dict keys $nets]] {
    set pins [get_pins -of_objects [get_nets $name]]
    set slews [lmap pin $pins { get_property $pin slew_max }]
    set slew [tcl::mathfunc::max {*}$slews]
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts $output [format "net %-28s pins %2d  transition %.3f ns" $name [llength $pins] $slew]
}
proc through_slack {side pin} {
    with_output_to_variable text { report_checks -path_delay $side -through $pin -format slack_only -digits 4 }
    set slacks [regexp -all -inline -line {\s-?[0-9]+\.[0-9]+\s*$} $text]
    if {![llength $slacks]} { error "no $side path through [get_full_name $pin]" }
    tcl::mathfunc::min {*}$slacks
}

set setup {}
set hold {}
foreach inst $used {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        lappend setup [through_slack max $pin]
        lappend hold [through_slack min $pin]
    }
}
puts $output [format "used spares %d, nets %d, worst transition %.3f ns" [llength $used] [dict size $nets] $worst_slew]
puts $output [format "new paths: setup %+.3f ns, hold %+.3f ns" [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
with_output_to_variable text {
    foreach inst $used {
        report_checks -path_delay max -through [get_pins [$inst getName]/Y] -format full -digits 3
        report_checks -path_delay min -through [get_pins [$inst getName]/Y] -format full -digits 3
    }
}
puts $output $text
close $output
puts "[llength $used] used spares, [dict size $nets] nets, worst transition [format %.3f $worst_slew] ns"
puts [format "new paths: setup %+.3f ns, hold %+.3f ns" [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
