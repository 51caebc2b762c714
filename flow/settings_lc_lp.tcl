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
# The channels are held to a third of A0's placement density, so that the logic that serves the
# SRAM pins waits at the mouths rather than filling the channels' entrances.
set channel_density 10.0                ;# percent

# CLOCK TREE AND REPAIR
# Hold is repaired to the 60 ps limit before routing, and the margin is added by the ECO on the
# extracted layout, as in the speed grade.
set hold_margin 0.0
# Drive-2 leaves, which gave the speed grade a tree 10 pJ a cycle below A0's, and a feed buffer at
# the west mouth of every channel that a tree branch would otherwise reach round the column's east end
set clock_leaf_buffer sg13g2_buf_2
set channel_feed_buffer sg13g2_buf_8
set sram_offset_margin 0.1

# ECO
set eco_func_sdc constraints/kosciuszko_lc_lp.func.sdc
set eco_hold_margin 0.03                ;# ns on top of the 60 ps uncertainty
set eco_slew_margin 12                  ;# percent: a routed SRAM data input came out 8% over its estimate
# Power recovery on the extracted layout: hold buffers that hold no longer needs, then downsizing
set eco_recover_power 1
set eco_recover_activity 0.1            ;# input activity for the stage's own power estimate
set eco_recover_setup_margin 0.5        ;# ns kept on every downsized path, so the critical paths keep their sizes
