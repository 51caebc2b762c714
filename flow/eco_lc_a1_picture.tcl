source flow/settings.tcl

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }
set layout $::env(FLOW_INPUT)
set picture $::env(FLOW_OUTPUT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    foreach folder [list $sram_views $platform] {
        if {[file exists $folder/lef/$master.lef]} { read_lef $folder/lef/$master.lef; break }
    }
}
read_def $layout

# USED SPARES
# A spare cell is in use once its output is connected. The cells are far smaller than a pixel of
# the whole block, so this session frames them with obstructions on TopMetal2, which the block
# leaves free, 180 um wide round their middle. The database is not written. A second picture shows
# the cells and the read-data flops that they feed at full detail.
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend used $inst }
    }
}
if {![llength $used]} { error "no used spare cell in $layout" }
set xs {}
set ys {}
foreach inst $used {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    puts [format "used spare %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]]
}
set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
# The detail comes first, so that the frame does not cover the flops below the cells.
set detail [dbu 60.0]
set area [list [expr {$x - $detail}] [expr {$y - 1.5 * $detail}] [expr {$x + $detail}] [expr {$y + 0.5 * $detail}]]
save_image -resolution 0.1 -area [lmap value $area { microns $value }] [file rootname $picture]_detail.png

set frame [dbu 90.0]
set line [dbu 20.0]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set x0 [expr {$x - $frame}]
set x1 [expr {$x + $frame}]
set y0 [expr {$y - $frame}]
set y1 [expr {$y + $frame}]
odb::dbObstruction_create $block $layer $x0 $y0 $x1 [expr {$y0 + $line}]
odb::dbObstruction_create $block $layer $x0 [expr {$y1 - $line}] $x1 $y1
odb::dbObstruction_create $block $layer $x0 $y0 [expr {$x0 + $line}] $y1
odb::dbObstruction_create $block $layer [expr {$x1 - $line}] $y0 $x1 $y1

set resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 3.5}]
save_image -resolution $resolution $picture
