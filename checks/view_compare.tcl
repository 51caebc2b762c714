lassign $argv view_file block_file label tolerance sdc
if {$sdc eq ""} { error "usage: view_compare.tcl VIEW.lib PORTS.tsv LABEL TOLERANCE_NS MODE.sdc" }

# DERATES
# The model's clock-to-output arcs are nominal delays, and the chip's timer derates them as it
# derates its own cells. The block's early and late cell derates are applied to them here, while
# the setup and hold arcs already hold the derated paths.
proc sdc_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
            lappend lines [sdc_text $sourced]
        } else {
            lappend lines $line
        }
    }
    join $lines \n
}
set constraints [sdc_text $sdc]
foreach side {early late} {
    if {![regexp -line "^set_timing_derate -$side -cell_delay (\[0-9.]+)\\s*$" $constraints -> derate($side)]} {
        error "no $side cell derate in $sdc"
    }
}

# INTERFACES
# Ports are grouped as the interface document groups them.
set groups {
    candidate {cand_valid cand_ready cand_data cand_word cand_last}
    cost {cost_valid cost_ready cost_data}
    reference {ref_valid ref_ready ref_data ref_last}
    decision {dec_valid dec_ready dec_data}
    APB {psel penable pwrite paddr pwdata prdata pready pslverr}
    resets {rst_n presetn}
    scan {scan_en test_mode scan_in scan_out}
}
proc group_of {port} {
    regsub {\[[0-9]+\]$} $port {} base
    dict for {group bases} $::groups { if {$base in $bases} { return $group } }
    error "port $port is in no interface group"
}

# LIBERTY
# A reader for the timing model's own layout: one statement a line, each group opened on its
# header line and closed by a line of its own.
proc numbers {text} { lmap value [split [string map {" " ""} $text] ,] { expr {double($value)} } }

set templates {}
set arcs {}
set ports {}
set file [open $view_file]
set stack {}
set values ""
while {[gets $file line] >= 0} {
    if {$values ne ""} {
        append values $line
        if {[string match *)\;* $line]} {
            set rows [lmap {- row} [regexp -all -inline {"([^"]*)"} $values] { numbers $row }]
            dict set table values $rows
            set values ""
        }
        continue
    }
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> kind name]} {
        set name [string trim $name \"]
        lappend stack [list $kind $name]
        switch -- $kind {
            lu_table_template { set template [dict create name $name] }
            pin { set pin $name; dict set ports $name direction "" }
            timing { set timing [dict create related "" type "" early 0] }
            rise_constraint - fall_constraint - cell_rise - cell_fall {
                set table [dict create kind $kind template $name]
            }
        }
        continue
    }
    if {$line eq "\}"} {
        lassign [lindex $stack end] kind name
        set stack [lrange $stack 0 end-1]
        switch -- $kind {
            lu_table_template { dict set templates $name $template }
            rise_constraint - fall_constraint - cell_rise - cell_fall { dict lappend timing tables $table }
            timing { if {[dict exists $timing tables]} { dict lappend arcs $pin $timing } }
        }
        continue
    }
    if {![llength $stack]} continue
    set kind [lindex $stack end 0]
    if {[regexp {^(variable_[12])\s*:\s*(\w+)\s*;} $line -> key value] && $kind eq "lu_table_template"} { dict set template $key $value }
    if {[regexp {^(index_[12])\s*\("([^"]*)"\)\s*;} $line -> key value]} {
        if {$kind eq "lu_table_template"} { dict set template $key [numbers $value] } else { dict set table $key [numbers $value] }
    }
    if {$kind eq "pin" && [regexp {^direction\s*:\s*(\w+)\s*;} $line -> direction]} { dict set ports $pin direction $direction }
    if {$kind eq "timing"} {
        regexp {^related_pin\s*:\s*"([^"]*)"\s*;} $line -> related
        if {[info exists related]} { dict set timing related $related; unset related }
        if {[regexp {^timing_type\s*:\s*(\w+)\s*;} $line -> type]} { dict set timing type $type }
        # The model gives its early output times in the group that has an sdf_cond.
        if {[regexp {^sdf_cond\s*:} $line]} { dict set timing early 1 }
    }
    if {[string match values(* $line]} {
        set values $line
        if {[string match *)\;* $line]} {
            set rows [lmap {- row} [regexp -all -inline {"([^"]*)"} $values] { numbers $row }]
            dict set table values $rows
            set values ""
        }
    }
}
close $file
if {![dict size $arcs]} { error "no timing arcs in $view_file" }

# INTERPOLATION
# Linear within and beyond the table's index, on each axis, as a timer reads the table.
proc between {axis value} {
    if {[llength $axis] == 1} { return [list 0 0 0.0] }
    set low 0
    while {$low < [llength $axis] - 2 && $value > [lindex $axis $low+1]} { incr low }
    set x0 [lindex $axis $low]
    set x1 [lindex $axis $low+1]
    list $low [expr {$low + 1}] [expr {($value - $x0) / ($x1 - $x0)}]
}

proc lookup {table inputs} {
    set template [dict get $::templates [dict get $table template]]
    set rows [dict get $table values]
    if {[dict get $table template] eq "scalar"} { return [lindex $rows 0 0] }
    set axes {}
    foreach key {1 2} {
        if {![dict exists $template variable_$key]} continue
        set axis [expr {[dict exists $table index_$key] ? [dict get $table index_$key] : [dict get $template index_$key]}]
        set variable [dict get $template variable_$key]
        if {![dict exists $inputs $variable]} { error "no value for $variable" }
        lappend axes [between $axis [dict get $inputs $variable]]
    }
    if {[llength $axes] == 1} {
        lassign [lindex $axes 0] i0 i1 t
        set row [lindex $rows 0]
        return [expr {[lindex $row $i0] + $t * ([lindex $row $i1] - [lindex $row $i0])}]
    }
    lassign [lindex $axes 0] i0 i1 t
    lassign [lindex $axes 1] j0 j1 u
    set lower [expr {[lindex $rows $i0 $j0] + $u * ([lindex $rows $i0 $j1] - [lindex $rows $i0 $j0])}]
    set upper [expr {[lindex $rows $i1 $j0] + $u * ([lindex $rows $i1 $j1] - [lindex $rows $i1 $j0])}]
    expr {$lower + $t * ($upper - $lower)}
}

# The view's time for a row of the block's report, or "" where the view has no such arc.
proc view_time {port check edge clock clock_slew index} {
    if {![dict exists $::arcs $port]} { return "" }
    set types [dict get {setup {setup_rising recovery_rising} hold {hold_rising removal_rising} max rising_edge min rising_edge} $check]
    set kind [dict get {setup constraint hold constraint max cell min cell} $check]
    set table_kind [expr {$kind eq "constraint" ? "${edge}_constraint" : "cell_$edge"}]
    set inputs [dict create related_pin_transition $clock_slew input_net_transition $clock_slew \
        constrained_pin_transition $index total_output_net_capacitance $index]
    set found {}
    foreach timing [dict get $::arcs $port] {
        if {[dict get $timing related] ne $clock || [dict get $timing type] ni $types} continue
        if {$check eq "max" && [dict get $timing early]} continue
        if {$check eq "min" && ![dict get $timing early]} continue
        foreach table [dict get $timing tables] {
            if {[dict get $table kind] eq $table_kind} { lappend found [lookup $table $inputs] }
        }
    }
    if {![llength $found]} { return "" }
    switch -- $check {
        max { expr {[tcl::mathfunc::max {*}$found] * $::derate(late)} }
        min { expr {[tcl::mathfunc::min {*}$found] * $::derate(early)} }
        default { tcl::mathfunc::max {*}$found }
    }
}

# COMPARISON
set file [open $block_file]
set header [gets $file]
if {$header ne [join {port direction check edge clock time clock_slew slew_or_load slack object} \t]} { error "unexpected header in $block_file" }
set compared {}
set missing {}
set worst {}
set rows 0
while {[gets $file line] >= 0} {
    lassign [split $line \t] port direction check edge clock time clock_slew index slack object
    incr rows
    set group [group_of $port]
    set view [view_time $port $check $edge $clock $clock_slew $index]
    if {$view eq ""} {
        lappend missing "$port $check $edge $clock"
        continue
    }
    dict set compared $port,$check,$clock 1
    set difference [expr {$view - $time}]
    set key [list $group [expr {$direction eq "in" ? "setup/hold" : "clock to output"}]]
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $difference $port $check $edge $clock $time $view $clock_slew $index]
    }
}
close $file
if {!$rows} { error "no port times in $block_file" }

# Arcs of the view that the block's report does not have
set extra {}
dict for {port timings} $arcs {
    foreach timing $timings {
        set type [dict get $timing type]
        set checks {setup_rising setup recovery_rising setup hold_rising hold removal_rising hold rising_edge max}
        if {![dict exists $checks $type]} continue
        set check [dict get $checks $type]
        if {$check eq "max" && [dict get $timing early]} { set check min }
        if {![dict exists $compared $port,$check,[dict get $timing related]]} { lappend extra "$port $type [dict get $timing related]" }
    }
}

# REPORT
set failed 0
puts "$label: [file tail $view_file] against [file tail $block_file], $rows port times, tolerance [format %.0f [expr {$tolerance * 1000}]] ps"
puts "  clock-to-output arcs of the view derated by $derate(late) (maximum) and $derate(early) (minimum), as in [file tail $sdc]"
puts [format "  %-10s %-15s %9s  %-16s %-6s %-5s %-5s %9s %9s %7s %7s" group arcs "diff (ps)" port check edge clock block view "clk slew" "slew/load"]
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] difference port check edge clock time view clock_slew index
    set mark [expr {abs($difference) > $tolerance ? "over" : ""}]
    if {$mark ne ""} { set failed 1 }
    puts [format "  %-10s %-15s %+9.1f  %-16s %-6s %-5s %-5s %9.4f %9.4f %7.4f %7.4f %s" {*}$key [expr {$difference * 1000}] \
        $port $check $edge $clock $time $view $clock_slew $index $mark]
}
foreach item $missing { puts "FAIL no arc in the view: $item"; set failed 1 }
foreach item $extra { puts "FAIL no such path in the block: $item"; set failed 1 }
if {$failed} {
    puts "FAIL $label: the view differs from the block's own port timing"
    exit 1
}
puts "PASS $label: [dict size $compared] arcs within [format %.0f [expr {$tolerance * 1000}]] ps"
