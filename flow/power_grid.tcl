source flow/common.tcl
set scan_swapped $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_checkpoint $scan_swapped

# SUPPLY NETS
# The SRAMs' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under vertical TopMetal1 straps, block pins on TopMetal1. TopMetal2 stays free for
# the chip. Horizontal Metal5 straps over the logic run parallel to the rails, and the grid
# generator then can't join the rails between them, so Metal5 carries straps over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRIDS
# Metal5 straps cross each SRAM's upright Metal4 supply pins and reach the TopMetal1 straps above.
# VDDARRAY! covers only the part of the SRAM away from its pin row, so mirrored and upright SRAMs
# get their own offsets, each with a VDD strap over that part.
foreach orientation {R0 MX} starts {GROUND POWER} offset [list $sram_strap_offset_r0 $sram_strap_offset_mx] {
    define_pdn_grid -name sram_$orientation -macro -cells [join $macro_masters |] -orient $orientation \
        -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid sram_$orientation -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
        -offset $offset -starts_with $starts
    add_pdn_connect -grid sram_$orientation -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_$orientation -layers {Metal5 TopMetal1}
}

pdngen

stop_on_loose_supplies
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $out
