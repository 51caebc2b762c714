source flow/common.tcl

# CHECKPOINT
# Both corners, with the parasitics extracted beside the database where asked. The flow's wire
# values serve the other nets, with the technology's cut resistance.
proc read_eco_checkpoint {file {extracted 0}} {
    define_corners slow fast
    foreach name {slow fast} cells [list $::corner $::fast_corner] macros [list $::corner $::sram_fast_corner] {
        read_liberty -corner $name $::platform/lib/sg13g2_stdcell_$cells.lib
        foreach master $::macro_masters { read_liberty -corner $name [macro_view lib $master _$macros.lib] }
    }
    read_db $file
    read_wire_rc
    restore_cut_resistance
    if {$extracted} {
        foreach name {slow fast} { read_spef -corner $name [file rootname $file]_$name.spef }
    }
}

# Stepping B's functional constraints with the mode pins left free, as in the layout stages.
proc read_eco_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::eco_func_sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# CLOCK TREE
# The cells that carry a clock from its port to the registers and SRAMs: buffers, inverters and
# clock gates, followed from the clock ports through their clock inputs.
proc clock_tree_insts {} {
    set found {}
    set nets [lmap port [list $::core_clock $::bus_clock] { [[block] findBTerm $port] getNet }]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master] || $pin ni {A CLK}} continue
            if {[dict exists $found $inst]} continue
            dict set found $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    dict keys $found
}
