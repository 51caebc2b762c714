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

# ECO CELLS
# Each cell of the ECO is far smaller than a pixel of the whole block, so this session frames it
# with obstructions on TopMetal2, which the block leaves free, 180 um wide. The database is not
# written. A second picture shows 30 um round the cell at full detail.
set block [ord::get_db_block]
set frame [dbu 90.0]
set line [dbu 20.0]
set detail [dbu 15.0]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] eco_c_*]
if {![llength $cells]} { error "no ECO cell in $layout" }
foreach name $cells {
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {$x - $frame}]
    set x1 [expr {$x + $frame}]
    set y0 [expr {$y - $frame}]
    set y1 [expr {$y + $frame}]
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 [expr {$y0 + $line}]
    odb::dbObstruction_create $block $layer $x0 [expr {$y1 - $line}] $x1 $y1
    odb::dbObstruction_create $block $layer $x0 $y0 [expr {$x0 + $line}] $y1
    odb::dbObstruction_create $block $layer [expr {$x1 - $line}] $y0 $x1 $y1
    puts [format "ECO cell %s at %.2f %.2f um" $name [microns $x] [microns $y]]
}

set resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 3.5}]
save_image -resolution $resolution $picture
set area [list [expr {$x - $detail}] [expr {$y - $detail}] [expr {$x + $detail}] [expr {$y + $detail}]]
save_image -resolution 0.05 -area [lmap value $area { microns $value }] [file rootname $picture]_detail.png
