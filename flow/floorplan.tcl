source flow/common.tcl
set netlist $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_physical_views
read_timing_views
read_verilog $netlist
link_design $design
read_sdc $func_sdc

# AREA AFTER SCAN
# Flops are counted at the size of their scan twins, which replace them after the floorplan.
set twin_area {}
foreach {flop twin} $scan_twins {
    set master [[ord::get_db] findMaster $twin]
    dict set twin_area $flop [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[dict exists $twin_area [$master getName]]} {
        set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# SRAM COLUMN
# Heights in rows, so that every macro starts on a row boundary. The channel of a pair is the
# row count nearest to its target, and the gap between backs the least that is not under its minimum.
foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
proc rows_above {length} { expr {int(ceil($length / $::row_height - 1e-9))} }
set channel_rows [expr {round($channel / $row_height)}]

set column_width 0.0
set offsets {}
set rows 0
foreach pair $sram_pairs {
    lassign $pair lower upper
    set lower_master [[sram $lower] getMaster]
    set lower_height [microns [$lower_master getHeight]]
    dict set offsets $lower $rows
    set rows [expr {$rows + [rows_above $lower_height] + $channel_rows}]
    set column_width [expr {max($column_width, [microns [$lower_master getWidth]])}]

    # An SRAM without a partner faces the back of the next pair across its channel.
    if {$upper eq ""} {
        set upper_top [expr {$rows * $row_height}]
        continue
    }
    set upper_master [[sram $upper] getMaster]
    dict set offsets $upper $rows
    set upper_top [expr {$rows * $row_height + [microns [$upper_master getHeight]]}]
    set rows [rows_above [expr {$upper_top + $pair_gap}]]
    set column_width [expr {max($column_width, [microns [$upper_master getWidth]])}]
}
set column_height $upper_top

# MOUTH BLOCKAGES
# A partial blockage west of a channel's mouth takes its share of the area from the cells, and
# counts as used area in the outline below.
set mouth_area 0.0
if {[info exists mouth_pairs]} {
    foreach name $mouth_pairs {
        set pair [lsearch -inline -index 0 $sram_pairs $name]
        if {[llength $pair] != 2} { error "no facing pair starts with $name" }
        lassign $pair lower upper
        set mouth_height [expr {[dict get $offsets $upper] * $row_height - [dict get $offsets $lower] * $row_height \
            - [microns [[[sram $lower] getMaster] getHeight]]}]
        set mouth_area [expr {$mouth_area + $mouth_reach * $mouth_height * (100.0 - $mouth_density) / 100.0}]
    }
}

# OUTLINE
# Near-square at the target utilization, but tall enough for the column and the band south of it.
set core_area [expr {($cell_area + $macro_area + $mouth_area) / $utilization}]
set height [expr {max(sqrt($core_area), $column_height + $south_band)}]
set height [expr {[rows_above $height] * $row_height}]
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]

# AREA GATE
# A layout that should take another's outline keeps its core while the cells, SRAMs and mouth
# blockages fill at most the target utilization of it. Otherwise the core grows in width by the
# least number of sites, since the SRAM column sets the height, or the stage stops where the
# settings fix the outline. A core frozen with its RTL is kept whatever the start, which is reported.
if {[info exists gate_core]} {
    lassign $gate_core gate_width gate_height
    if {abs($height - $gate_height) > 1e-6} { error "core height $height um differs from the gate's $gate_height um" }
    set start [expr {($cell_area + $macro_area + $mouth_area) / ($gate_width * $gate_height)}]
    set room [expr {$utilization * $gate_width * $gate_height - $macro_area - $mouth_area}]
    if {$start <= $utilization} {
        set width $gate_width
        set decision "outline kept"
    } elseif {[info exists gate_outline_fixed] && $gate_outline_fixed} {
        set decision [format "missed by %.0f um2, and the outline may not grow" [expr {$cell_area - $room}]]
    } elseif {[info exists gate_outline_frozen] && $gate_outline_frozen} {
        set width $gate_width
        set decision [format "over by %.0f um2, and the frozen outline is kept" [expr {$cell_area - $room}]]
    } else {
        set width [expr {max($width, $gate_width)}]
        set decision [format "core grown by %d sites to %.2f um" [expr {round(($width - $gate_width) / $site_width)}] $width]
    }
    puts [format "area gate: cells %.0f um2 after scan, mouth blockages %.0f um2, SRAMs %.0f um2, %.4f of the %.2f x %.2f um core against %.3f (room for %.0f um2 of cells): %s" \
        $cell_area $mouth_area $macro_area $start $gate_width $gate_height $utilization $room $decision]
    if {$start > $utilization && [info exists gate_outline_fixed] && $gate_outline_fixed} { error "area gate missed" }
}
set aspect [expr {max($width, $height) / min($width, $height)}]
if {$aspect > $max_aspect} { error "core of $width x $height um has an aspect of $aspect" }
puts [format "cells %.0f um2 after scan, macros %.0f um2, core %.1f x %.1f um, aspect %.3f, utilization %.3f" \
    $cell_area $macro_area $width $height $aspect [expr {($cell_area + $macro_area) / ($width * $height)}]]

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM PLACEMENT
# The column stands against the east core edge, its top pair against the north edge. In each pair
# the lower macro is mirrored, so both pin rows face the channel between them.
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set column_bottom [expr {$core_bottom + ([rows_above [expr {$height - $column_height}]] - 1) * $row_height}]
foreach pair $sram_pairs {
    foreach name $pair orientation [lrange {MX R0} 0 [llength $pair]-1] {
        set inst [sram $name]
        set width_here [microns [[$inst getMaster] getWidth]]
        set x [expr {$core_left + floor(($core_right - $core_left - $width_here) / $site_width) * $site_width}]
        set y [expr {$column_bottom + [dict get $offsets $name] * $row_height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
}

# SRAMS BESIDE THE COLUMN
# Each stands west of a column SRAM, the grid's gap apart, with its pin edge level with that SRAM's
# pin edge, so that its pins face the logic at the mouth of that SRAM's channel.
proc pin_edge {inst} {
    set box [$inst getBBox]
    microns [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
}
foreach aside $sram_aside {
    lassign $aside name beside orientation
    set inst [sram $name]
    set master [$inst getMaster]
    set x [expr {[microns [[[sram $beside] getBBox] xMin]] - $pair_gap - [microns [$master getWidth]]}]
    set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {[pin_edge [sram $beside]] - ($orientation eq "MX" ? [microns [$master getHeight]] : 0.0)}]
    set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-9) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A halo round each SRAM, and the strip between the backs of neighbouring pairs, which is too
# narrow for logic and carries the grid.
proc keep_out {x0 y0 x1 y1} { odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] }
set previous_top ""
foreach pair $sram_pairs {
    lassign $pair lower upper
    foreach name $pair {
        set box [[sram $name] getBBox]
        keep_out [expr {max($core_left, [microns [$box xMin]] - $macro_halo)}] \
            [expr {max($core_bottom, [microns [$box yMin]] - $macro_halo)}] \
            $core_right [expr {min($core_top, [microns [$box yMax]] + $macro_halo)}]
    }
    set lower_box [[sram $lower] getBBox]
    if {$previous_top ne ""} {
        keep_out [expr {$core_right - $column_width - $macro_halo}] $previous_top $core_right [microns [$lower_box yMin]]
    }
    set previous_top [expr {$upper eq "" ? "" : [microns [[[sram $upper] getBBox] yMax]]}]
}
set column_left [expr {$core_right - $column_width}]

# An SRAM beside the column keeps its halo and the strip between it and the column free.
foreach aside $sram_aside {
    lassign $aside name beside
    set box [[sram $name] getBBox]
    keep_out [expr {max($core_left, [microns [$box xMin]] - $macro_halo)}] [expr {max($core_bottom, [microns [$box yMin]] - $macro_halo)}] \
        [microns [[[sram $beside] getBBox] xMin]] [expr {min($core_top, [microns [$box yMax]] + $macro_halo)}]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channel of each pair is held to a low placement density, which leaves its rows to the
# registers at the SRAM pins. Filled with logic, it needs more wires across its mouth than the
# horizontal layers there can carry.
set column [concat {*}$sram_pairs]
foreach pair $sram_pairs {
    lassign $pair lower upper
    if {$upper eq ""} {
        set next [lindex $column [expr {[lsearch -exact $column $lower] + 1}]]
        set channel_top [expr {$next eq "" ? [dbu $core_top] : [[[sram $next] getBBox] yMin]}]
    } else {
        set channel_top [[[sram $upper] getBBox] yMin]
    }
    set channel_box [odb::dbBlockage_create [block] [[[sram $lower] getBBox] xMin] [[[sram $lower] getBBox] yMax] \
        [dbu $core_right] $channel_top]
    $channel_box setMaxDensity $channel_density
}
if {[info exists mouth_pairs]} {
    foreach name $mouth_pairs {
        lassign [lsearch -inline -index 0 $sram_pairs $name] lower upper
        set mouth_west [expr {[[[sram $lower] getBBox] xMin] - [dbu $mouth_reach]}]
        set mouth_box [odb::dbBlockage_create [block] $mouth_west [[[sram $lower] getBBox] yMax] \
            [[[sram $lower] getBBox] xMin] [[[sram $upper] getBBox] yMin]]
        $mouth_box setMaxDensity $mouth_density
    }
}

# The band under the column is a dead end for wires, which leave it westward on the horizontal
# layers alone, so it too is kept for the east port registers.
set lowest [sram [lindex $sram_pairs 0 0]]
set band_box [odb::dbBlockage_create [block] [[$lowest getBBox] xMin] [dbu $core_bottom] \
    [dbu $core_right] [expr {[[$lowest getBBox] yMin] - [dbu $macro_halo]}]]
$band_box setMaxDensity $band_density

stop_on_illegal_macros

# PINS
# Buses in bit order. West and east pins run from south to north, north and south pins from west
# to east, each edge spread evenly over its own stretch.
proc edge_bits {names} {
    set bits {}
    foreach name $names {
        set found [lsort -dictionary [lmap bterm [[block] getBTerms] {
            set bterm_name [$bterm getName]
            if {$bterm_name ne $name && ![string match "$name\\\[*\\\]" $bterm_name]} continue
            set bterm_name
        }]]
        if {![llength $found]} { error "no port $name" }
        lappend bits {*}[lsort -command {apply {{a b} {
            expr {[regexp {\[(\d+)\]$} $a -> i] && [regexp {\[(\d+)\]$} $b -> j] ? $i - $j : 0}
        }}} $found]
    }
    return $bits
}

proc spread_pins {names side from to layer} {
    set bits [edge_bits $names]
    set step [expr {($to - $from) / [llength $bits]}]
    set die [[block] getDieArea]
    set position [expr {$from + $step / 2}]
    foreach bit $bits {
        switch $side {
            west  { set location [list [microns [$die xMin]] $position] }
            east  { set location [list [microns [$die xMax]] $position] }
            south { set location [list $position [microns [$die yMin]]] }
            north { set location [list $position [microns [$die yMax]]] }
        }
        set location [lmap value $location pitch [list $::track_x_pitch $::track_y_pitch] { expr {round($value / $pitch) * $pitch} }]
        place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set south_count [llength [edge_bits $south_pins]]
set south_span [expr {min(0.5 * $width, $south_count * 4.0)}]
set middle [expr {($core_left + $core_right) / 2}]
spread_pins $west_pins west $core_bottom $core_top $pin_layer_horizontal
spread_pins $north_pins north $core_left [expr {$column_left - $macro_halo}] $pin_layer_vertical
spread_pins $east_pins east $core_bottom [expr {$column_bottom - $macro_halo}] $pin_layer_horizontal
spread_pins $south_pins south [expr {$middle - $south_span / 2}] [expr {$middle + $south_span / 2}] $pin_layer_vertical

foreach bterm [[block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}

write_db $out
