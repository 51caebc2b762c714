source constraints/kosciuszko.shift.sdc

# STEPPING B
# The next stepping tightens hold uncertainty and the transition limit. Everything else is
# stepping A's scan shift mode.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.75 [current_design]
