source flow/settings.tcl
set routed $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_db $routed
set block [[[ord::get_db] getChip] getBlock]

# ABSTRACT
# Every routing layer that the block uses is closed over the whole outline. TopMetal1 carries
# nothing but the supply straps, which are the block's supply pins, so its obstruction is taken
# out again to leave the straps open to the chip's vias from TopMetal2.
write_abstract_lef -bloat_occupied_layers $out.full
set file [open $out.full]
set abstract [read $file]
close $file
file delete $out.full

if {![regexp {\n  OBS\n(.*?)\n  END\n} $abstract -> obstructions]} { error "no obstructions in the abstract" }
set kept {}
set layer ""
foreach line [split $obstructions \n] {
    regexp {LAYER (\S+) ;} $line -> layer
    if {$layer ne "TopMetal1"} { lappend kept $line }
}
set abstract [string map [list "\n  OBS\n$obstructions\n  END\n" "\n  OBS\n[join $kept \n]\n  END\n"] $abstract]

# CHECKS
set obstructed [lsort -unique [regexp -all -inline {LAYER Metal\d|LAYER TopMetal\d} [join $kept \n]]]
if {$obstructed ne {{LAYER Metal1} {LAYER Metal2} {LAYER Metal3} {LAYER Metal4} {LAYER Metal5}}} {
    error "obstructions on [join $obstructed {, }], not on Metal1 to Metal5"
}
if {[string first TopMetal2 $abstract] >= 0} { error "the abstract has shapes on TopMetal2" }
foreach net {VDD VSS} {
    if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $abstract -> pin]} { error "no supply pin $net" }
    if {[lsort -unique [regexp -all -inline {LAYER \S+} $pin]] ne {{LAYER TopMetal1}}} { error "$net has shapes off TopMetal1" }
}
set signal_layers [lsort -unique [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}]]
if {$signal_layers ne [lsort -unique [list $pin_layer_horizontal $pin_layer_vertical]]} {
    error "signal pins on [join $signal_layers {, }]"
}

set file [open $out w]
puts -nonewline $file $abstract
close $file
puts "abstract of $design: signal pins on [join $signal_layers {, }], supply pins on TopMetal1, obstructions on Metal1 to Metal5"
