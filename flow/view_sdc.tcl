lassign $argv in out

# A project SDC that this one sources is written in, so that its driving cells go too.
proc lines_of {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
            lappend lines {*}[lines_of $sourced]
        } else {
            lappend lines $line
        }
    }
    return $lines
}
set lines [lines_of $in]

# A timing view would count the driving cell into every arc from an input, so the view's SDC
# leaves the set_driving_cell lines out and the chip's own drivers are timed in their place.
set kept {}
set dropped 0
set continued 0
foreach line $lines {
    set skip [expr {$continued || [regexp {^\s*set_driving_cell\M} $line]}]
    if {$skip && !$continued} { incr dropped }
    set continued [expr {$skip && [regexp {\\$} $line]}]
    if {!$skip} { lappend kept $line }
}

set file [open $out w]
puts -nonewline $file [join $kept \n]
close $file
puts "[file tail $out]: $dropped set_driving_cell commands left out"
