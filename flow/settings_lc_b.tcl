# FLOORPLAN
# u_lb_mode leaves the column for the logic region west of u_lb_pix, with its pins facing the mouth
# of u_lb_pix's channel, and the band south of the column grows.
set sram_pairs {
    {u_copy_d3_a u_copy_d3_b}
    {u_copy_d2_a u_copy_d2_b}
    {u_copy_d1_a u_copy_d1_b}
    {u_copy_d0_a u_copy_d0_b}
    {u_lb_pix}
    {u_setbuf_lo u_setbuf_hi}
}
set sram_aside {
    {u_lb_mode u_lb_pix MX}
}
set south_band 230.0
