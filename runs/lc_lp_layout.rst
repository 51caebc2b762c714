Low-power grade layout
======================

The low-power grade ``kosciuszko_lc_lp`` was laid out from synthesis with the derivative's stages,
its own SDCs and the settings overlay ``flow/settings_lc_lp.tcl`` (plan, Derivative low-power
grade), on A0's outline. Trials to global routing came first, in ``build/trials``, to judge the
overflow remedies. The full run then went to sign-off in ``build/flow_lc_lp`` and
``build/flow_lc_lp_eco``, 8 threads:

.. code-block:: text

   make lc-lp-global-route LP_BUILD=build/trials/lpN LP_SETTINGS="... trial settings"   # trials
   make lc-lp-mouth-overflow LP_BUILD=build/trials/lpN                                  # each trial
   make lc-lp-final                    # synthesis to the ECO stages, extraction, GDS, reports
   signoff run signoff/kosciuszko_lc_lp.toml --out build/signoff-lc-lp -j 4

The trials ran the low-power RTL of commit ``c487c56`` with the flow of commit ``253a721`` less
its settings, 4 threads each. The full run is the flow and RTL of ``253a721`` and ``c487c56``. Its
sign-off passed every check but the record, which needs ``--record``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   ERROR record       0 of 1 items passed, 0 s
   figures: ... die_area_um2=2.4069e+06 ... power_mw=19.626 period_ns=8.474 setup_slack_ns=0.62291 hold_slack_ns=0.041586
   SIGNOFF FAIL kosciuszko_lc_lp (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

Area gate
---------

.. code-block:: text

   area gate: cells 548422 um2 after scan, mouth blockages 8496 um2, SRAMs 734714 um2, 0.5518 of the
   1352.16 x 1731.24 um core against 0.560 (room for 567702 um2 of cells): outline kept

Gating took the cells after scan from A0's 575,954 to 548,422 um2 (27,532 um2, the hold
multiplexers of 1,717 bits less 34 gates). The blockages west of the d0 to d2 mouths take 8,496
um2 of the 27,776 um2 that the gate leaves. Larger blockages (90 um at 30%, 17,810 um2) were
tried and did not lower the overflow (t8, t13 below), so the run keeps the speed grade's 60 um at
50%.

Overflow
--------

A0 started detailed routing with 1,195 tracks of overflow, 798 of them at the mouths. The first
trial, with the gated RTL, A0's channel density of 30% and the blockages, had 5,667. The congestion
map put it inside the channel entrances of d0 to d2 on Metal3 and Metal5 and on Metal2 beside the
die's east edge. Counted by net, 269 nets had pins in two channels (A0: 161), 25 of them clock
nets: the builder put upper-level buffers of the gated crossbar rows inside the channels, and
their wires ran round the column's east end. Two changes act on those causes:

- The channels are held to 10% placement density, a third of A0's, so that the logic that serves
  the SRAM pins stays west of the mouths.
- After the tree is built, a clock net whose loads stand in two channels, or in a channel other
  than its driver's, gets a feed buffer at the west mouth of each such channel (``clock_tree.tcl``,
  CHANNEL FEEDS). The first version moved clock pins before the tree was built, and caught almost
  none, since the sinks in the channels hang on gates and on the builder's own buffers.

================================  ======  ======  ======  ======  =======  =========  =====  ==========
Trial                             d3      d2      d1      d0      Mouths   Elsewhere  Total  Clock nets
                                                                                             joining
================================  ======  ======  ======  ======  =======  =========  =====  ==========
A0 as released                    52      194     211     318     798      397        1,195  \-
t1: blockages, density 30%        16      328     979     1,152   2,486    3,181      5,667  \-
t2: t1 without blockages          49      384     884     1,160   2,536    3,325      5,861  19
t3: t1, feeds before the tree     37      356     1,049   1,138   2,598    3,351      5,949  15
t4: density 15%                   79      230     376     227     928      893        1,821  8
t5: density 10%                   99      169     258     167     726      1,126      1,852  5
t7: t5, feeds before the tree     92      116     247     136     603      689        1,292  5
t8: t7, blockages 90 um at 30%    190     133     186     256     773      595        1,368  10
t11: t7, global density 0.60      442     46      127     181     798      979        1,777  4
t12: density 10%, feeds after     71      162     191     141     566      348        914    0
t13: t12, blockages 90 um at 30%  188     171     229     172     779      550        1,329  0
Full run (t12's settings)         71      162     191     141     566      348        914    0
================================  ======  ======  ======  ======  =======  =========  =====  ==========

Mouths also count the lb and setbuf pairs (10 and 1 tracks in t1, 0 later). Overflow is
``make lc-mouth-overflow`` on the database that the global-route stage writes; clock nets joining
two channels are ``flow/clock_channels.tcl`` on the same database (``make lc-lp-clock-channels``).
t5 and t7 differ by two clock pins and by 560 tracks, which is the spread of one placement
against another, so only differences well beyond that are read as effects.

The full run still started detailed routing with 914 tracks, against the rule to start only
without. What is left stands at the channel entrances on Metal3 and Metal5, where about 240 nets
enter each channel (A0: 209 to 263, counted 30 um inside the column's edge) through 94.4 um of
height. With the global router's reserve of half the Metal3 tracks, that is at the tracks'
capacity. The detailed router ended with no violation. The miss is listed as open.

Results
-------

========================================  ===========  ===========  ===========
Figure                                    A0           Speed grade  Low-power
========================================  ===========  ===========  ===========
Clock (ns)                                8.474        6.734        8.474
Setup, slow corner (ns)                   +1.210       +0.162       +0.623
Hold, fast corner (ns)                    +0.085       +0.086       +0.042
Hold buffers                              997          508          203
Global-route overflow (tracks)            1,195        1,559        914
Power, workload run (mW)                  28.66        34.29        19.63
Energy a cycle (pJ)                       243          231          166
Die (um2)                                 2,406,939    2,439,773    2,406,939
========================================  ===========  ===========  ===========

The worst slew is 0.587 ns at ``u_copy_d1_b`` A_DIN[19] at the slow corner (the SRAM pin's limit
0.595 ns), and the static IR drop is 0.087% on VDD and 0.058% on VSS. The workload run gave
``ctu_cycles`` 3,708 and ``copy_fetch_cycles`` 2,066, as A0.

Power by group
--------------

The groups of the power record (Derivative A0 power by group), with ``flow/power_groups.tcl`` run on
the low-power grade's sign-off layout, parasitics and activity, and sign-off's per-instance power:

========================================  ======  =========
Group (mW)                                A0      Low-power
========================================  ======  =========
Clock-tree buffers and wires              7.663   4.543
Clock gates                               0.040   0.121
Registers                                 16.097  10.410
Logic                                     3.334   3.073
Hold buffers                              0.066   0.016
SRAMs                                     1.464   1.463
Total                                     28.662  19.626
========================================  ======  =========

The registers' clock-pin share reads 8.345 mW against A0's 16.262 mW. The session gives the gated
registers 2.065 mW of data power where A0's registers read -0.165 mW, and we did not look into how
the timer splits a gated register's internal power, so the table gives the registers as one group.

Power recovery
--------------

The ECO stage removed 174 of the 377 hold buffers and downsized 2,010 cells with 0.5 ns of setup
kept on each path:

.. code-block:: text

   power recovery: 174 of 377 hold buffers removed
   power recovery at 0.10 input activity: 80.997 mW before, 80.979 mW without the hold buffers, 79.996 mW after downsizing
   ECO cells: 0 added, 2010 resized, 22 moved, 174 removed, of 40706

The stage's own estimate runs every input at an activity of 0.1, not the workload, so it gives only
the shares: 0.02% for the hold buffers and 1.2% for downsizing. A first run with 0.1 ns of setup
kept downsized 2,064 cells for 1.4% and left 0.131 ns of setup after extraction; we kept 0.5 ns,
so the critical paths keep their sizes. The 203 hold buffers left draw 0.016 mW on the workload.

Not run or not checked
----------------------

- The clock-pin and data split of gated registers, above.
- Detailed routing with the global router's reserve lowered in the channels, which would read as
  less overflow without fewer wires.
