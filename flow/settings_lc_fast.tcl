# COMMON
# The derivative's layout at 148.5 MHz
set func_sdc constraints/kosciuszko_lc_fast.func.sdc

# FLOOR PLAN
# A0's core, which the fast grade keeps while its cells fit at the target utilization
set gate_core {1352.16 1731.24}
set gate_outline_frozen 0
# Partial blockages west of the d0 to d3 mouths, where A0 and the first trial overflowed
set mouth_pairs {u_copy_d0_a u_copy_d1_a u_copy_d2_a u_copy_d3_a}
set mouth_reach 60.0                    ;# um west of the column
set mouth_density 50.0                  ;# percent

# CLOCK TREE AND REPAIR
# Hold is repaired to the 60 ps limit before routing, and the margin is added by the ECO on the
# extracted layout, where the SRAM clock branch has its routed length.
set hold_margin 0.0
# The leaves of the register tree are drive 2, as the builder chose for A0. Left to choose at 6.734
# ns it drove a third of them with drive 4, for 0.4 mW more clock power than A0's a cycle.
set clock_leaf_buffer sg13g2_buf_2
# The SRAMs still lead the registers by the derivative's margin at their inputs, since the line
# buffer's read needs the early branch.
set sram_offset_margin 0.1

# ECO
set eco_func_sdc constraints/kosciuszko_lc_fast.func.sdc
set eco_hold_margin 0.03                ;# ns on top of the 60 ps uncertainty
# The routed ECO keeps global routing's margin below the antenna ratios. Without it, the SRAM
# address net to u_lb_pix.u_macro A_ADDR[3] stands at 203.35 against the ratio of 200 in sign-off's
# check, and at 197.05 in the router's.
set eco_antenna_bridges 1
