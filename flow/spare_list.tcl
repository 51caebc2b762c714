source flow/settings.tcl
set routed $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_db $routed
set block [[[ord::get_db] getChip] getBlock]
set unit [$block getDbUnitsPerMicron]

proc is_tie {inst} {
    return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc is_spare {inst} {
    return [string match ${::spare_prefix}* [$inst getName]]
}

# USED SPARE CELLS
# A gate or flop is used once an input leaves its tie cell or its output drives anything. A tie
# cell is used once it drives anything but the inputs of spare cells.
proc use_of {inst} {
    set uses {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            if {[$iterm isInputSignal]} { lappend uses "$pin open" }
            continue
        }
        set others {}
        foreach other [$net getITerms] {
            if {$other ne $iterm} { lappend others $other }
        }
        if {[$iterm isInputSignal]} {
            set tied 0
            foreach other $others {
                if {[$other isOutputSignal] && [is_tie [$other getInst]]} { set tied 1 }
            }
            if {!$tied} { lappend uses "$pin on [$net getName]" }
        } elseif {[is_tie $inst]} {
            foreach other $others {
                if {!([$other isInputSignal] && [is_spare [$other getInst]])} {
                    lappend uses "$pin drives [[$other getInst] getName]/[[$other getMTerm] getName]"
                }
            }
            if {[llength [$net getBTerms]]} { lappend uses "$pin drives a port" }
        } elseif {[llength $others] || [llength [$net getBTerms]]} {
            lappend uses "$pin on [$net getName]"
        }
    }
    return $uses
}

# DEF names of the database's orientations
set orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}

set rows {}
set used {}
set total 0
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    incr total
    set uses [use_of $inst]
    if {[llength $uses]} {
        lappend used [$inst getName]
        puts "used spare [$inst getName] ([[$inst getMaster] getName]): [join $uses {, }]"
        continue
    }
    lassign [$inst getLocation] x y
    lappend rows [format "%s\t%s\t%.2f\t%.2f\t%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $unit}] [expr {double($y) / $unit}] [dict get $orientations [$inst getOrient]]]
}
if {!$total} { error "no spare cells named $spare_prefix* in $routed" }

set file [open $out w]
puts $file "instance\tmaster\tx_um\ty_um\torientation"
puts $file [join [lsort $rows] \n]
close $file
puts "spare cells: [llength $rows] free of $total, [llength $used] used[expr {[llength $used] ? " ([join $used {, }])" : ""}]"
