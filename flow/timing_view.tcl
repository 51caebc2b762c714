source flow/common.tcl
set routed $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)
set view $::env(FLOW_CORNER)
set view_sdc $::env(FLOW_SDC)

# Each corner has a session of its own, and make may run the three side by side.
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

# PARASITICS
# Extraction scales the nominal capacitance for the slow and fast corners. The typical view takes
# the nominal values, which is the slow file with its capacitance unit set back to 1 pF. A view of
# another mode reads the parasitics that the functional view of its corner wrote (FLOW_SPEF).
set spef [file rootname $out].spef
set routed_base [file rootname $routed]
if {[info exists ::env(FLOW_SPEF)]} {
    set spef $::env(FLOW_SPEF)
} elseif {[dict exists $capacitance_scale $view]} {
    file copy -force ${routed_base}_$view.spef $spef
    file mtime $spef [clock seconds]
} else {
    set file [open ${routed_base}_slow.spef]
    set parasitics [read $file]
    close $file
    set slow_unit "*C_UNIT [dict get $capacitance_scale slow] PF"
    if {[string first $slow_unit $parasitics] < 0} { error "no '$slow_unit' in the slow parasitics" }
    set file [open $spef w]
    puts -nonewline $file [string map [list $slow_unit "*C_UNIT 1 PF"] $parasitics]
    close $file
}
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# VIEW
# The scan shift view has a library name of its own, so that the chip can load both modes.
set library ${design}_$cells
if {[info exists ::env(FLOW_MODE)] && $::env(FLOW_MODE) ne "func"} { set library ${design}_$::env(FLOW_MODE)_$cells }
write_timing_model -library_name $library -cell_name $design $out
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "$view view: $cells cells, $macros SRAMs, [file tail $spef], [file tail $view_sdc]"
