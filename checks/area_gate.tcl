source flow/common.tcl

set failures 0
proc verdict {ok what} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] $what"
    if {!$ok} { incr ::failures }
}

# TARGETS
# The start is held at the target itself, without the floorplan check's tolerance. Densities are
# counted in thousandths of a percent, so that every sum below is a whole number of dbu2.
set target_utilization 0.560
set target_per_million [expr {round($target_utilization * 1000000)}]
set density_scale 100000
set a0_core {1352.16 1731.24}           ;# the released A0's core, um
lassign $a0_core gate_width gate_height

# SETTINGS
set settings_core [expr {[info exists gate_core] ? $gate_core : {}}]
verdict [expr {[llength $settings_core] == 2 && [lindex $settings_core 0] == $gate_width && [lindex $settings_core 1] == $gate_height}] \
    "settings: gate core {$settings_core}, A0's {$a0_core}"
set gate_pairs [expr {[info exists mouth_pairs] ? $mouth_pairs : {}}]
# A drop-in layout is checked with FLOW_OUTLINE=fixed, and its settings must then stop the
# floorplan stage on a miss rather than grow the core.
set outline_fixed [expr {[info exists gate_outline_fixed] && $gate_outline_fixed}]
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) eq "fixed"} {
    verdict $outline_fixed "settings: outline fixed (gate_outline_fixed [expr {[info exists gate_outline_fixed] ? $gate_outline_fixed : {unset}}])"
}

# A case from tests/cases may damage the floorplan first, to show that the check catches it.
read_db $::env(FLOW_INPUT)
if {[info exists ::env(FLOW_CASE)]} { source $::env(FLOW_CASE) }
proc square_microns {area} { expr {double($area) / [[block] getDbUnitsPerMicron] ** 2} }

# CELLS AFTER SCAN AND SRAMS
# Flops count at the size of their scan twins, which replace them after the floorplan.
set twin_area {}
foreach {flop twin} $scan_twins {
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} { error "no master $twin" }
    dict set twin_area $flop [expr {[$master getWidth] * [$master getHeight]}]
}
set cell_area 0
set cell_count 0
set twin_count 0
set sram_area 0
set sram_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr sram_area [expr {[$master getWidth] * [$master getHeight]}]
        incr sram_count
    } elseif {[dict exists $twin_area [$master getName]]} {
        incr cell_area [dict get $twin_area [$master getName]]
        incr cell_count
        incr twin_count
    } else {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
        incr cell_count
    }
}
if {!$cell_count || !$sram_count} { error "no standard cells or no SRAMs in $::env(FLOW_INPUT)" }
puts [format "cells %.0f um2 after scan (%d instances, %d flops at their scan twins' size)" [square_microns $cell_area] $cell_count $twin_count]
puts [format "SRAMs %.0f um2 (%d macros)" [square_microns $sram_area] $sram_count]

# MOUTH BLOCKAGES
# A partial blockage takes the share of its area that cells may not fill. Those that start at the
# west edge of the SRAM column or east of it are its channels and its band, which the outline
# leaves to the cells. Every other one counts, and each mouth that the settings name must have
# its own.
set column_left [tcl::mathfunc::min {*}[lmap name [concat {*}$sram_pairs] { [[sram $name] getBBox] xMin }]]
set mouth_area 0
set found {}
foreach blockage [[block] getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density <= 0.0 || $density >= 100.0} continue
    set box [$blockage getBBox]
    if {[$box xMin] >= $column_left} continue
    set area [expr {[$box dx] * [$box dy] * ($density_scale - round($density * $density_scale / 100.0))}]
    incr mouth_area $area
    set place "at ([format %.2f [microns [$box xMin]]] [format %.2f [microns [$box yMin]]])"
    foreach name $gate_pairs {
        lassign [lsearch -inline -index 0 $sram_pairs $name] lower upper
        if {$upper eq ""} continue
        set lower_box [[sram $lower] getBBox]
        set upper_box [[sram $upper] getBBox]
        if {[$box xMax] == [$lower_box xMin] && [$box yMin] == [$lower_box yMax] && [$box yMax] == [$upper_box yMin]} {
            dict lappend found $name $blockage
            set place "west of $name"
        }
    }
    puts [format "partial blockage %s: %.2f x %.2f um at %.0f%% density, %.0f um2" $place \
        [microns [$box dx]] [microns [$box dy]] $density [square_microns [expr {double($area) / $density_scale}]]]
}
foreach name $gate_pairs {
    set count [expr {[dict exists $found $name] ? [llength [dict get $found $name]] : 0}]
    verdict [expr {$count == 1}] "blockages west of the mouth of $name: $count, one needed"
}
puts [format "mouth blockages %.0f um2" [square_microns [expr {double($mouth_area) / $density_scale}]]]

# CORE
# The SRAM column sets the height, so only the width may grow, in whole sites.
set core [[block] getCoreArea]
foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
if {$row_site eq "NULL"} { error "no site $site" }
set site_width [$row_site getWidth]
set width [$core dx]
set height [$core dy]
set gate_width_dbu [dbu $gate_width]
set gate_height_dbu [dbu $gate_height]
verdict [expr {$height == $gate_height_dbu}] [format "core height %.2f um, A0's %.2f um" [microns $height] $gate_height]

# Used area and core area compare in whole numbers: used / core <= target exactly when
# used * 1e6 <= target_per_million * core.
set used [expr {$density_scale * ($cell_area + $sram_area) + $mouth_area}]
proc fits {used width height} {
    expr {$used * 1000000 <= $::target_per_million * $::density_scale * $width * $height}
}
set gate_start [expr {double($used) / $density_scale / ($gate_width_dbu * $gate_height_dbu)}]
if {[fits $used $gate_width_dbu $gate_height_dbu]} {
    set expected_width $gate_width_dbu
    set decision "A0's core kept"
} elseif {$outline_fixed} {
    set expected_width $gate_width_dbu
    set decision "missed, and the settings fix the outline"
} else {
    set over [expr {$used * 1000000 - $target_per_million * $density_scale * $gate_width_dbu * $gate_height_dbu}]
    set step [expr {$target_per_million * $density_scale * $site_width * $gate_height_dbu}]
    set sites [expr {($over + $step - 1) / $step}]
    set expected_width [expr {$gate_width_dbu + $sites * $site_width}]
    set decision [format "core grown by %d sites to %.2f um" $sites [microns $expected_width]]
}
puts [format "area gate: %.4f of A0's %.2f x %.2f um core against %.3f: %s" $gate_start $gate_width $gate_height $target_utilization $decision]

set start [expr {double($used) / $density_scale / ($width * $height)}]
verdict [fits $used $width $height] [format "start %.5f of the %.2f x %.2f um core, at most %.3f" $start [microns $width] [microns $height] $target_utilization]
verdict [expr {$width == $expected_width}] [format "core width %.2f um, the area gate gives %.2f um (%+d sites)" \
    [microns $width] [microns $expected_width] [expr {round(double($width - $expected_width) / $site_width)}]]

if {$failures} { error "$failures area gate targets missed" }
puts "area gate met"
