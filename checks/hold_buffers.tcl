source flow/common.tcl

# TARGET
set hold_share_limit 0.08

# A case from tests/cases may damage the layout first, to show that the check catches it.
read_db $::env(FLOW_INPUT)
if {[info exists ::env(FLOW_CASE)]} { source $::env(FLOW_CASE) }

# CELL AREA
# Standard cells only, without fill and antenna cells. Hold repair names its buffers hold<N>,
# and delay cells are barred from every other step, so either marks a hold buffer.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area == 0.0} { error "no standard cells in $::env(FLOW_INPUT)" }

set share [expr {$hold_area / $cell_area}]
set ok [expr {$share < $hold_share_limit}]
puts [format "%s hold buffers: %d cells, %.1f of %.1f um2, %.2f%% of cell area, limit %.0f%%" [expr {$ok ? "PASS" : "FAIL"}] \
    $hold_count $hold_area $cell_area [expr {100 * $share}] [expr {100 * $hold_share_limit}]]
if {!$ok} { error "hold buffer area over its limit" }
