Derivative floorplan trials
===========================

The low-cost derivative needs a core of about 2.34 mm2 at 56% utilization, so it may be at most
about 1,740 um tall at an aspect of 1.3. Stepping C's column rules (100 um channels, a 350 um band
under the column) do not fit, and the plan names two arrangements to try (plan, Size and outline).
Both were built from the RTL of commit ``e2eda5b`` with ``make lc-place lc-global-route
LC_ARRANGEMENT=a`` and ``=b``, side by side at 8 threads each, up to global routing and its repair.
No detailed route was started before one was chosen.

- A keeps one east column of six pairs, with the set-buffer pair at the top beside the north pins,
  channels of 24 rows (90.72 um, 94.40 um between the pin rows once each macro is rounded up to
  whole rows) and an 80 um band for the east pins.
- B takes ``u_lb_mode`` out of the column and places it mirrored in the logic region west of
  ``u_lb_pix``, with its pin row level with the pin row of ``u_lb_pix``, which leaves a 230 um band.

Figures
-------

==============================  ========================  ========================
Figure                          A (six pairs)             B (``u_lb_mode`` aside)
==============================  ========================  ========================
Cells after scan                575,954 um2               575,954 um2
Core                            1352.16 x 1731.24 um      1397.76 x 1674.54 um
Die                             2,406,939 um2             2,406,522 um2
Aspect                          1.280                     1.198
Column height, band             1,648.2 um, 79.4 um       1,444.1 um, 226.8 um
Placement setup, TNS            +0.74 ns, 0               +0.55 ns, 0
Clock tree setup, hold (slow)   +1.317 ns, +0.260 ns      +1.330 ns, +0.298 ns
SRAM clock lead (slow)          1.269 ns                  1.122 ns
Global route overflow           1,129 tracks, 818 edges   8,975 tracks, 3,919 edges
On Metal2, 3, 4, 5              163, 722, 25, 219         5,775, 1,131, 1,655, 414
Fullest area, die over 100%     107%, 0.2%                135%, 2.7%
Setup before repair             +0.712 ns, TNS 0          -0.257 ns, TNS -0.320 ns
Setup, hold after repair        +1.097 ns, +0.101 ns      +0.544 ns, +0.100 ns
Wire length                     4.17 m                    4.39 m
==============================  ========================  ========================

Overflow at each channel mouth, in tracks within 60 um of the column's west edge, from a global
route of each clock-tree database (the script was not kept). Stepping A's own layout reads 1,056
tracks in all on the same measure.

====================  ====  ====
Mouth                 A     B
====================  ====  ====
d3                    43    103
d2                    209   256
d1                    207   313
d0                    281   152
Line buffer           0     3
Set buffer            16    36
Above ``u_lb_mode``   \-    152
All                   1,287 9,245
====================  ====  ====

Choice
------

We chose A. Its mouths carry about what stepping A's do, and it has no negative slack at any
stage. B's overflow is not at the mouths: about 4,500 tracks of it lie in the strip west of
``u_lb_mode`` (x 0 to 200 um, y 1,100 to 1,400 um), where all the north-south wires at that height
squeeze past the macro, mostly on Metal2. B's worst path before repair was the read data of
``u_lb_mode`` into ``u_xbar.read_q[9][23]`` at -0.26 ns.

The pictures are the placed layouts of both trials (``lc_trial_a.png``, ``lc_trial_b.png``, written
by ``make lc-place`` as ``build/flow_lc_a/kosciuszko.png`` and ``build/flow_lc_b/kosciuszko.png``
and scaled to 60%).

A was routed with the overflow above, against the rule to start the detailed route only without
overflow: 0.2% of the die stood over 100% at global route, spread over the d0 to d2 mouths, and the
router ended with no violation after fill (``runs/lc_first_pass.rst``).
