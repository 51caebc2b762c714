# COMMON
set design kosciuszko
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow_1p08V_125C
set threads 8
set site CoreSite
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set func_sdc constraints/kosciuszko.func.sdc

# FLOORPLAN
set utilization 0.56
set max_aspect 1.3
# The core frozen with the RTL. A later fix keeps it, so that the block keeps its place in the chip,
# and the floorplan reports its start.
set gate_core {1467.36 1803.06}
set gate_outline_frozen 1
set core_margin 10.0                    ;# die edge to core edge, um
set south_band 350.0                    ;# least height of the logic band south of the SRAM column, um
set channel 100.0                       ;# between the pin rows of a facing pair, um
set pair_gap 10.0                       ;# least gap between the backs of neighbouring pairs, um
set macro_halo 5.0                      ;# keep-out round each SRAM on its open sides, um
set channel_density 30.0                ;# placement density limit in a channel, percent
set band_density 35.0                   ;# and in the band under the column
# SRAM pairs from south to north; the first of each pair is the lower one, mirrored (MX)
set sram_pairs {
    {u_copy_d3_a u_copy_d3_b}
    {u_copy_d2_a u_copy_d2_b}
    {u_copy_d1_a u_copy_d1_b}
    {u_copy_d0_a u_copy_d0_b}
    {u_lb_pix u_lb_mode}
}
# SRAMs off the column, each as {name, column SRAM beside whose pin edge it stands, orientation}
set sram_aside {}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set west_pins {cand_valid cand_ready cand_data cand_word cand_last cost_valid cost_ready cost_data}
set north_pins {ref_valid ref_ready ref_data ref_last}
set east_pins {dec_valid dec_ready dec_data}
set south_pins {psel penable pwrite paddr pwdata prdata pready pslverr clk pclk rst_n presetn scan_en test_mode scan_in scan_out}

# TRACKS AND LAYERS
# Tracks on the cells' own grid (0.48 um sites, 0.42 um rows) rather than the platform's offsets.
set track_x_pitch 0.48
set track_y_pitch 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
# Extraction of the routed layout gives Metal5 wires 0.143 fF/um at nominal, against the platform's
# 0.086, which made the estimates of long wires about half of what sign-off finds.
set metal5_capacitance 1.45e-4          ;# pF/um

# SCAN
# Each flop and its scan twin share D, CLK, RESET_B and Q.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
# Flops that synthesis maps to a scan cell already, its scan pins tied off. The flop with an
# asynchronous set has no plain twin in the library.
set scan_ready {sg13g2_sdfbbp_1}
set core_clock clk
set core_chain_count 16                 ;# chains 0 to 15
set bus_clock pclk
set bus_chain 16
set sync_first_stage meta_q             ;# first flop of sync_bit and reset_sync
set scan_enable_fanout 8                ;# the Liberty limit
# The tree is held against repair, so its leaves are sized for stepping B's 0.75 ns from the start.
set scan_leaf_buffer sg13g2_buf_4
set scan_trunk_buffer sg13g2_buf_8

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 36.0                ;# a VSS and a VDD strap each
set sram_strap_offset_r0 35.0           ;# first strap VSS, from the SRAM's lower edge
set sram_strap_offset_mx 9.0            ;# first strap VDD
# The chip's TopMetal2 straps cross ours at right angles and feed the block where they meet a
# strap of the same net. Their pitch is an assumption until the chip grid is known.
set chip_strap_pitch 200.0              ;# from one VDD strap to the next, um
set chip_strap_offset 100.0             ;# first VDD strap above the die's lower edge; VSS half a pitch on

# PLACEMENT
# Repair keeps to the cells that synthesis may use, and leaves delay cells to hold repair.
set dont_use {sg13g2_sdfrbp* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set place_density 0.70
set slew_target 0.75                    ;# stepping B's limit, repaired where cheap
set global_route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# CLOCK TREE
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set fast_corner fast_1p32V_m40C
set sram_fast_corner fast_1p32V_m55C
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8                ;# the Liberty fanout limit
set clock_cluster_diameter 60.0         ;# um
set clock_max_skew 0.15                 ;# ns, the tree's own skew and a reserve for routing
set sram_branch_buffer sg13g2_buf_16
set sram_leaf_buffer sg13g2_buf_8
set sram_hold_uncertainty 0.06          ;# stepping B's, held at the SRAM inputs from the start
set clock_delay_buffer sg13g2_buf_4
set clock_delay_limit 12                ;# most buffers put ahead of the register tree
set hold_margin 0.1                     ;# on top of the SDC's 40 ps
# Sign-off extracts the slow corner with 12% more capacitance than the estimates, so repair keeps
# these shares of the slew and capacitance limits in hand.
set slew_margin 10                      ;# percent
set cap_margin 20                       ;# percent
set tie_group_span 30.0                 ;# um, the square from which one tie cell serves up to eight loads

# ROUTING
set antenna_cell sg13g2_antennanp
set antenna_margin 10                   ;# percent below the allowed ratio
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The kit's extraction rules are nominal. Sign-off takes the slow corner's capacitance 12% above
# them and the fast corner's 12% below, and so do the final reports.
set capacitance_scale {slow 1.12 fast 0.88}

# ECO
# Stepping B's timing ECO on stepping A's routed layout
set eco_func_sdc constraints/kosciuszko_b.func.sdc
set eco_slew_margin 5                   ;# percent of the 0.75 ns limit, over extracted wires
set eco_cap_margin 5                    ;# percent of the capacitance limits
set eco_hold_margin 0.02                ;# ns on top of stepping B's 60 ps
set eco_fill_prefix ECO_FILL_
set eco_antenna_bridges 0               ;# 1: the routed ECO bridges every net within antenna_margin of a ratio

# OVERLAYS
# Another layout from the same flow names its own settings files, which are sourced after these.
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach file $::env(FLOW_SETTINGS) { source $file }
}
