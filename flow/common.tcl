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

# The platform's Metal5 capacitance is replaced by the one that extraction gives on this layout.
proc read_wire_rc {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer Metal5 -capacitance $::metal5_capacitance
}

# The layout stages keep the platform's estimate of cut resistance (2 ohm on Via1 to Via4) in the
# database. Extraction and the ECO restore the technology LEF's values, as sign-off does, because
# with the estimate long nets read far less slew than sign-off finds.
proc restore_cut_resistance {} {
    set file [open $::platform/lef/sg13g2_tech.lef]
    set layer ""
    set type ""
    set restored {}
    foreach line [split [read $file] \n] {
        if {[regexp {^LAYER (\S+)} $line -> layer]} { set type "" }
        regexp {^\s+TYPE\s+(\S+)\s*;} $line -> type
        if {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            lappend restored "$layer $ohms"
        }
    }
    close $file
    if {![llength $restored]} { error "no cut resistance in the technology LEF" }
    puts "cut resistance (ohm): [join $restored {, }]"
}

proc read_checkpoint {file} {
    read_timing_views
    read_db $file
    read_wire_rc
}

# From the clock tree on, hold is repaired at the fast corner too.
proc read_corner_checkpoint {file} {
    define_corners slow fast
    foreach name {slow fast} cells [list $::corner $::fast_corner] macros [list $::corner $::sram_fast_corner] {
        read_liberty -corner $name $::platform/lib/sg13g2_stdcell_$cells.lib
        foreach master $::macro_masters { read_liberty -corner $name [macro_view lib $master _$macros.lib] }
    }
    read_db $file
    read_wire_rc
}

# Clocks are propagated from the tree on. Both modes are timed in one view with the mode pins left
# free, so that repair sees the shift paths into the scan inputs as well as the functional ones.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::func_sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_max_transition $::slew_target [current_design]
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
# repair, which would take it apart, since scan_en is a constant in both modes. The router leaves
# a net under dont_touch unrouted, so the routing stages hold the cells alone.
proc hold_scan_enable_tree {{kinds {cells nets}}} {
    if {"cells" in $kinds} { set_dont_touch [get_cells scan_enable_*] }
    if {"nets" in $kinds} { set_dont_touch [get_nets scan_enable_*] }
}

# The SRAM clock branch is built by hand at the clock tree, and repair must leave it as it stands.
proc hold_sram_clock_branch {{kinds {cells nets}}} {
    if {"cells" in $kinds} { set_dont_touch [get_cells clock_sram_*] }
    if {"nets" in $kinds} { set_dont_touch [get_nets clock_sram_*] }
}

# CLOCK FIGURES
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Early and late arrival of the core clock at a pin, in ns.
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp "\\($::core_clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} { error "no clock at [get_full_name $pin]" }
    list $early $late
}

proc worst_slack {side scene {pins {}}} {
    set to [expr {[llength $pins] ? [list -to $pins] : {}}]
    with_output_to_variable text { report_checks -path_delay $side {*}$to -scenes $scene -format slack_only -digits 4 }
    set slacks [regexp -all -inline -line {\s-?[0-9]+\.[0-9]+\s*$} $text]
    if {![llength $slacks]} { error "no $side slack at $scene:\n$text" }
    tcl::mathfunc::min {*}$slacks
}

proc sram_clock_pins {} { get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK" }
proc sram_inputs {} { get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name =~ A_DIN* || name =~ A_BM*" }

# Hold at the SRAM data and mask inputs with stepping B's uncertainty in place of the SDC's.
proc sram_hold {scene} {
    set file [open $::func_sdc]
    set constraints [read $file]
    close $file
    if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+)} $constraints -> uncertainty]} { error "no hold uncertainty in $::func_sdc" }
    expr {[worst_slack min $scene [sram_inputs]] - ($::sram_hold_uncertainty - $uncertainty)}
}

# The register leaves and SRAM clock pins of the core clock at each corner, as lines of a report.
proc sram_offset {} {
    set lines {}
    dict for {scene pins} [::clock_arrival::sinks $::core_clock] {
        set arrivals [dict values [dict filter $pins script {pin time} { expr {![string match */A_CLK [get_full_name $pin]]} }]]
        set sram_arrivals [lmap pin [sram_clock_pins] { mean [clock_arrival $pin $scene] }]
        lappend lines [format "  %s: registers at %.3f to %.3f ns (mean %.3f, spread %.3f), SRAMs at %.3f to %.3f ns, offset %.3f ns, SRAM input hold %+.3f ns with %.0f ps" \
            $scene [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
            [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] \
            [expr {[mean $arrivals] - [tcl::mathfunc::max {*}$sram_arrivals]}] [sram_hold $scene] [expr {$::sram_hold_uncertainty * 1000}]]
    }
    join $lines \n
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
