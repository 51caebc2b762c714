# COMMON
# The derivative at 118 MHz with clock gates on its lightly loaded banks
set func_sdc constraints/kosciuszko_lc_lp.func.sdc

# FLOOR PLAN
# A0's core and outline, which a miss of the area gate may not grow
set gate_core {1352.16 1731.24}
set gate_outline_fixed 1
# Partial blockages west of the d0 to d2 mouths, paid for by the hold multiplexers that gating removes
set mouth_pairs {u_copy_d0_a u_copy_d1_a u_copy_d2_a}
set mouth_reach 60.0                    ;# um west of the column
set mouth_density 50.0                  ;# percent

# CLOCK TREE AND REPAIR
# Hold is repaired to the 60 ps limit before routing, and the margin is added by the ECO on the
# extracted layout, as in the speed grade.
set hold_margin 0.0
set clock_leaf_buffer sg13g2_buf_2
set sram_offset_margin 0.1

# ECO
set eco_func_sdc constraints/kosciuszko_lc_lp.func.sdc
set eco_hold_margin 0.03                ;# ns on top of the 60 ps uncertainty
