source flow/settings.tcl
set routed $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_db $routed
set block [[ord::get_db] getChip]
set block [$block getBlock]
set scale [$block getDbUnitsPerMicron]
set top [[ord::get_db_tech] findLayer TopMetal1]
set die_top [expr {[[$block getDieArea] yMax] / double($scale)}]

# FEED POINTS
# One point where each TopMetal1 strap of a net meets a chip strap of the same net.
set lines {}
foreach net {VDD VSS} first [list $chip_strap_offset [expr {$chip_strap_offset + $chip_strap_pitch / 2}]] {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $top || [$box getDX] > [$box getDY]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
            for {set y $first} {$y < $die_top} {set y [expr {$y + $chip_strap_pitch}]} {
                if {$y * $scale < [$box yMin] || $y * $scale > [$box yMax]} continue
                lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
            }
        }
    }
    if {![llength $points]} { error "no TopMetal1 strap of $net" }
    lappend lines "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
set file [open $out w]
puts $file [join $lines \n]
close $file
puts "[llength $lines] nets written to $out"
