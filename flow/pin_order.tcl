lassign $argv def_file out

set file [open $def_file]
set units ""
set die ""
set pins {}
set name ""
set in_pins 0
while {[gets $file line] >= 0} {
    if {!$in_pins} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
        regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
        if {[regexp {^PINS \d+} $line]} { set in_pins 1 }
        continue
    }
    if {[regexp {^END PINS} $line]} break

    # The supply pins are straps over the block and belong to no side.
    if {[regexp {^\s*- (\S+) .*\+ SPECIAL} $line]} {
        set name ""
    } elseif {[regexp {^\s*- (\S+) } $line -> name]} {
        dict set pins $name {}
    }
    if {$name eq ""} continue
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer lx0 ly0 lx1 ly1]} {
        dict set pins $name layer $layer
        dict set pins $name offset [list [expr {($lx0 + $lx1) / 2.0}] [expr {($ly0 + $ly1) / 2.0}]]
    }
    if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> px py orientation]} {
        if {$orientation ne "N"} { error "pin $name is placed with orientation $orientation" }
        dict set pins $name location [list $px $py]
    }
}
close $file
if {$units eq "" || ![info exists x1] || !$in_pins} { error "no units, die area or pins in $def_file" }

# SIDES
set sides {west {} north {} east {} south {}}
dict for {name pin} $pins {
    foreach key {layer offset location} {
        if {![dict exists $pin $key]} { error "pin $name has no $key" }
    }
    lassign [dict get $pin location] px py
    lassign [dict get $pin offset] dx dy
    set x [expr {($px + $dx) / double($units)}]
    set y [expr {($py + $dy) / double($units)}]
    set edge_gaps [list \
        west [expr {$x - $x0 / double($units)}] \
        north [expr {$y1 / double($units) - $y}] \
        east [expr {$x1 / double($units) - $x}] \
        south [expr {$y - $y0 / double($units)}]]
    set side [lindex [lsort -real -stride 2 -index 1 $edge_gaps] 0]
    if {[dict get $edge_gaps $side] > 1.0} { error "pin $name at $x $y lies on no edge" }
    dict lappend sides $side [list $name [dict get $pin layer] $x $y]
}

# ORDER ALONG EACH SIDE
# West and east pins from south to north, north and south pins from west to east.
set output [open $out w]
puts $output [format "%-16s %-6s %-10s %10s %10s" pin side layer x_um y_um]
dict for {side list} $sides {
    set axis [expr {$side in {west east} ? 3 : 2}]
    foreach pin [lsort -real -index $axis $list] {
        lassign $pin name layer x y
        puts $output [format "%-16s %-6s %-10s %10.3f %10.3f" $name $side $layer $x $y]
    }
}
close $output
puts "[dict size $pins] pins: [join [lmap {side list} $sides { format "%s %d" $side [llength $list] }] {, }]"
