lassign $argv kind start_table final_table changed_share_limit

# TARGET
# Stepping B's limit unless another is given
if {$changed_share_limit eq ""} { set changed_share_limit 0.04 }

proc read_table {path} {
    set file [open $path]
    set table [dict create inst {} clock_net {} grid {}]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        set section [lindex $fields 0]
        switch $section {
            inst { dict set table inst [lindex $fields 1] [lrange $fields 2 end] }
            clock_net { dict set table clock_net [lindex $fields 1] [lrange $fields 2 end] }
            grid { dict lappend table grid [lrange $fields 1 end] }
            default { error "$path: unknown line '$section'" }
        }
    }
    close $file
    if {![dict size [dict get $table inst]]} { error "$path holds no instances" }
    return $table
}
set start [read_table $start_table]
set final [read_table $final_table]
set start_insts [dict get $start inst]
set final_insts [dict get $final inst]

proc examples {names} { join [lrange [lsort $names] 0 4] {, } }

switch $kind {
    changes {
        # CHANGED INSTANCES
        # Every instance of the start but fill counts, and each is counted once, whatever changed.
        set denominator 0
        set counts {added 0 resized 0 moved 0 removed 0}
        set changed {}
        dict for {name fields} $start_insts {
            lassign $fields master x y orient kind
            if {$kind eq "fill"} continue
            incr denominator
            if {![dict exists $final_insts $name]} {
                dict incr counts removed
                lappend changed $name
                continue
            }
            lassign [dict get $final_insts $name] final_master final_x final_y final_orient
            set resized [expr {$final_master ne $master}]
            set moved [expr {"$final_x $final_y $final_orient" ne "$x $y $orient"}]
            if {$resized} { dict incr counts resized }
            if {$moved} { dict incr counts moved }
            if {$resized || $moved} { lappend changed $name }
        }
        dict for {name fields} $final_insts {
            if {[lindex $fields 4] eq "fill" || [dict exists $start_insts $name]} continue
            dict incr counts added
            lappend changed $name
        }
        set share [expr {double([llength $changed]) / $denominator}]
        set ok [expr {$share <= $changed_share_limit}]
        puts [format "%s instances changed: %d of %d (%.2f%%), limit %.0f%%: %s" [expr {$ok ? "PASS" : "FAIL"}] \
            [llength $changed] $denominator [expr {100 * $share}] [expr {100 * $changed_share_limit}] \
            [join [lmap {what count} $counts { format "%s %d" $what $count }] {, }]]
        if {!$ok} { exit 1 }
    }
    fixed {
        # SRAMS, REGISTERS AND CLOCK TREE
        # Each keeps its name, cell, place and orientation, and every clock net its loads.
        set failures 0
        foreach what {sram register clock} label {SRAMs registers {clock tree cells}} {
            set names [dict keys [dict filter $start_insts script {name fields} { expr {[lindex $fields 4] eq $what} }]]
            set added [dict keys [dict filter $final_insts script {name fields} {
                expr {[lindex $fields 4] eq $what && ![dict exists $start_insts $name]}
            }]]
            set differ [lmap name $names {
                if {[dict exists $final_insts $name] && [dict get $final_insts $name] eq [dict get $start_insts $name]} continue
                set name
            }]
            set ok [expr {![llength $differ] && ![llength $added]}]
            if {!$ok} { incr failures }
            puts [format "%s %s: %d kept, %d changed or removed%s, %d added%s" [expr {$ok ? "PASS" : "FAIL"}] $label \
                [expr {[llength $names] - [llength $differ]}] [llength $differ] \
                [expr {[llength $differ] ? " ([examples $differ])" : ""}] [llength $added] \
                [expr {[llength $added] ? " ([examples $added])" : ""}]]
        }
        set start_nets [dict get $start clock_net]
        set final_nets [dict get $final clock_net]
        set differ [lmap driver [lsort -unique [concat [dict keys $start_nets] [dict keys $final_nets]]] {
            if {[dict exists $start_nets $driver] && [dict exists $final_nets $driver]
                && [dict get $start_nets $driver] eq [dict get $final_nets $driver]} continue
            set driver
        }]
        set ok [expr {![llength $differ]}]
        if {!$ok} { incr failures }
        puts [format "%s clock nets: %d with the same loads, %d differ%s" [expr {$ok ? "PASS" : "FAIL"}] \
            [expr {[dict size $start_nets] - [llength $differ]}] [llength $differ] \
            [expr {[llength $differ] ? " (driven by [examples $differ])" : ""}]]

        # POWER GRID
        # The special wires and vias of the supply nets, shape by shape.
        set start_grid [lsort [dict get $start grid]]
        set final_grid [lsort [dict get $final grid]]
        set ok [expr {[llength $start_grid] && $start_grid eq $final_grid}]
        if {!$ok} { incr failures }
        set missing [llength [lmap shape $start_grid { if {[lsearch -sorted -exact $final_grid $shape] >= 0} continue; set shape }]]
        set extra [llength [lmap shape $final_grid { if {[lsearch -sorted -exact $start_grid $shape] >= 0} continue; set shape }]]
        puts [format "%s power grid: %d shapes at the start, %d missing, %d added" [expr {$ok ? "PASS" : "FAIL"}] \
            [llength $start_grid] $missing $extra]
        if {$failures} { exit 1 }
    }
    default { error "no comparison '$kind': changes or fixed" }
}
