source flow/settings.tcl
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
# Microns a pixel; the routed layout is drawn coarser, for a small picture.
set resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 1.5}]
save_image -resolution $resolution $picture
