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

Channel mouths
--------------

The first version of the mouth table came from a script that was not kept, so nothing reproduced
it. The measure is now ``flow/mouth_overflow.tcl`` (``make lc-mouth-overflow``), and the table below
is its output. Global routing keeps the capacity and usage of every gcell and layer in the
database, with the layer adjustments counted as usage. The overflow of a gcell is its usage above
capacity summed over the layers, and summed over the die it equals the router's own figure. The
script finds the column as the SRAMs against the core's east edge and takes its west edge from the
westmost of them. A channel runs from a pin row to the next SRAM of the column, and its mouth is the
part of it within 60 um of the column's west edge, on either side. An SRAM off the column (B's
``u_lb_mode``) has a mouth 60 um deep beyond its pin row, over its width. A gcell counts for the
first mouth that holds its centre. The measure fails on a database without global routing, and
``make lc-mouth-overflow-bad`` shows it failing on the clock-tree database.

We reran both trials to global routing in fresh folders with the flow of commit ``24b8fea``, four
threads each (a settings file that sets ``threads`` to 4, added to ``LC_SETTINGS``), and measured
the database that the stage writes, after its repair and incremental route:

.. code-block:: text

   make lc-global-route LC_ARRANGEMENT=a LC_BUILD=build/trials/lc_a
   make lc-global-route LC_ARRANGEMENT=b LC_BUILD=build/trials/lc_b
   make lc-mouth-overflow LC_ARRANGEMENT=a LC_BUILD=build/trials/lc_a
   make lc-mouth-overflow LC_ARRANGEMENT=b LC_BUILD=build/trials/lc_b

The rerun of A gives the synthesized, stitched and placed netlists and the clock-tree DEF of the
released layout (``build/flow_lc_a``) bit for bit, and its global-route log differs only in run
times. Both reruns give the outline, clock-tree, global-route, repair and wire-length figures of
the table above. Its placement row comes from the placed-layout report, which
``lc-global-route`` does not run. Nothing was written into ``build/flow_lc_a``.

====================  =====  =====  ==============  ==============
Mouth, tracks         A      B      A, first table  B, first table
====================  =====  =====  ==============  ==============
d3                    52     112    43              103
d2                    194    265    209             256
d1                    211    343    207             313
d0                    318    192    281             152
Line buffer           0      140    0               3
Set buffer            23     59     16              36
Above ``u_lb_mode``   \-     194    \-              152
All mouths            798    1,305  756             1,015
Whole layout          1,195  9,744  1,287           9,245
====================  =====  =====  ==============  ==============

The first table's figures are not reproduced, and we replace them. The trials themselves are
reproduced, so the difference lies in the measure. The first table was taken from a separate
global route of each clock-tree database, before repair, yet its totals (1,287 and 9,245) are not
the router's counts on such a route (1,129 and 8,975). The new measure reads the stage's own
database, where the router counts 1,195 and 9,744 tracks after repair, and matches them exactly.
Per mouth the two measures differ by up to 37 tracks in A. In B the line buffer's mouth lies over
the east end of ``u_lb_mode``, where the first table gave 3 tracks and the new one 140, and we
cannot tell how the first script drew that mouth. Stepping A's own layout reads 332 tracks at its
five mouths and 985 in all on the new measure (``make lc-mouth-overflow LC_BUILD=build/flow``),
against 1,056 in all on the first one.

Choice
------

We chose A. It has no negative slack at any stage, and its layout overflows about as much as
stepping A's (1,195 tracks against 985 on the new measure). Its mouths do not carry about what
stepping A's do, as the first table suggested: they carry 798 tracks against 332, most of them at
d0 to d2. B's overflow is not at the mouths: about 4,500 tracks of it lie in the strip west of
``u_lb_mode`` (x 0 to 200 um, y 1,100 to 1,400 um), where all the north-south wires at that height
squeeze past the macro, mostly on Metal2. B's worst path before repair was the read data of
``u_lb_mode`` into ``u_xbar.read_q[9][23]`` at -0.26 ns.

The pictures are the placed layouts of both trials (``lc_trial_a.png``, ``lc_trial_b.png``, written
by ``make lc-place`` as ``build/flow_lc_a/kosciuszko.png`` and ``build/flow_lc_b/kosciuszko.png``
and scaled to 60%).

A was routed with the overflow above, against the rule to start the detailed route only without
overflow: 0.2% of the die stood over 100% at global route, spread over the d0 to d2 mouths, and the
router ended with no violation after fill (``runs/lc_first_pass.rst``).
