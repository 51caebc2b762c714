source flow/settings.tcl

set_thread_count $threads
set scan_masters [concat [dict values $scan_twins] $scan_ready]

# VIEWS
# The SRAMs' views come from the PDK. The platform's copies are the same but for the read data's
# capacitance limit, which they give in farads in a file whose unit is pF; sign-off mends that to
# the PDK's value too.
proc macro_view {kind name suffix} {
    foreach folder [list $::sram_views $::platform] {
        if {[file exists $folder/$kind/$name$suffix]} { return $folder/$kind/$name$suffix }
    }
    error "no $kind view of $name"
}

proc read_physical_views {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach master $::macro_masters { read_lef [macro_view lef $master .lef] }
}

proc read_timing_views {} {
    read_liberty $::platform/lib/sg13g2_stdcell_$::corner.lib
    foreach master $::macro_masters { read_liberty [macro_view lib $master _$::corner.lib] }
}

proc read_checkpoint {file} {
    read_timing_views
    read_db $file
    source $::platform/setRC.tcl
}

proc block {} { [[ord::get_db] getChip] getBlock }

# The SRAM inside a wrapper instance, whichever separator the netlist uses.
proc sram {wrapper} {
    foreach separator {. /} {
        set inst [[block] findInst $wrapper${separator}u_macro]
        if {$inst ne "NULL"} { return $inst }
    }
    error "no SRAM in $wrapper"
}

proc microns {dbu} { expr {double($dbu) / [[block] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[block] getDbUnitsPerMicron])} }

# The scan enable tree is built by hand at stitching. Each stage after it holds the tree against
# repair, which would take it apart, since scan_en is a constant in both modes.
proc hold_scan_enable_tree {} {
    set_dont_touch [get_cells scan_enable_*]
    set_dont_touch [get_nets scan_enable_*]
}

# CLOCK DOMAINS
# A flop belongs to the port whose clock reaches it through buffers and clock gates.
proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc clock_port {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set source [driver $net]
        if {$source eq ""} { return "" }
        set inputs [lmap iterm [[$source getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] ni {A CLK}} continue
            set iterm
        }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
}

# STOPS
# Each ends the stage with an error, so that make stops there.
proc stop_on_unconstrained {} {
    with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
    set lines [lsearch -all -inline -not -regexp [split $report \n] {^\s*$}]
    if {[llength $lines]} {
        puts [join [lrange $lines 0 20] \n]
        error "[llength $lines] lines of unconstrained endpoints"
    }
}

proc stop_on_loose_supplies {} {
    set loose {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $loose]} { error "[llength $loose] supply pins on no net, such as [lrange $loose 0 4]" }
}

proc stop_on_illegal_macros {} {
    set core [[block] getCoreArea]
    set grid [dbu 0.005]
    set boxes {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "$name is not fixed in place" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "$name is off the manufacturing grid" }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} { error "$name overlaps $other" }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
