# PARTIAL BLOCKAGE WEST OF THE D1 MOUTH TAKEN OUT
set mouth [[sram u_copy_d1_a] getBBox]
set removed 0
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0.0 && [$box xMax] == [$mouth xMin] && [$box yMin] == [$mouth yMax]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {!$removed} { error "no partial blockage west of u_copy_d1_a" }
