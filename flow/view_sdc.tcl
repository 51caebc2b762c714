lassign $argv in out

# A timing view would count the driving cell into every arc from an input, so the view's SDC
# leaves the set_driving_cell lines out and the chip's own drivers are timed in their place.
set file [open $in]
set lines [split [read $file] \n]
close $file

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
