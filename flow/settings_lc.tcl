# COMMON
# Stepping B's constraints, which stepping C keeps
set func_sdc constraints/kosciuszko_b.func.sdc

# FLOORPLAN
# Six pairs in the east column, the set-buffer pair at the top beside the north pins that it feeds.
set sram_pairs {
    {u_copy_d3_a u_copy_d3_b}
    {u_copy_d2_a u_copy_d2_b}
    {u_copy_d1_a u_copy_d1_b}
    {u_copy_d0_a u_copy_d0_b}
    {u_lb_pix u_lb_mode}
    {u_setbuf_lo u_setbuf_hi}
}
set channel 90.72                       ;# 24 rows, the least for a copy pair's 288 nets at the mouth
set south_band 80.0                     ;# east pins and their output registers
set gate_core {1352.16 1731.24}         ;# frozen with A0's RTL

# SPARE CELLS
set spare_cluster {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_mux2_1 sg13g2_buf_1 sg13g2_dfrbpq_1}
set spare_share 0.01                    ;# of the standard-cell instances
set spare_channel_clusters 1            ;# in each channel
set spare_prefix spare_
