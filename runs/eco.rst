Stepping B timing ECO
=====================

Stepping B takes stepping A's routed layout to 60 ps of hold uncertainty and a 0.75 ns transition
limit, with every cell of stepping A left in its place. We developed the ECO on stepping A as it
was before the margins for stepping B went into its flow (commit ``ad3ea70``, ``runs/margins.rst``),
because that layout missed stepping B's limits and so exercised the repair. The ECO then ran on
the re-frozen design (commit ``edcc44a``). Each run used a clean copy of its commit with the ECO's
files added, ``make eco`` and sign-off.

Stepping A under stepping B's limits
------------------------------------

Sign-off's timing and electrical groups, run with ``signoff/kosciuszko_b.toml`` on the layout of
``ad3ea70``, found no hold miss and 21 pins over 0.75 ns at the slow corner:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 71 s
           fail slew/func/slow_1p08V_125C: 21 pins over; worst scan_enable_1_184/A 0.8558 ns (at most 0.75), scan_enable_1_168/A 0.8546 ns (at most 0.75)
   PASS  slack        39 of 39 items passed, 72 s
   figures: period_ns=8.474 setup_slack_ns=0.9761 hold_slack_ns=0.027152

Most of the pins are inputs of scan enable buffers behind four nets of the tree's upper levels.
The rest are crossbar gate inputs at up to 0.755 ns.

The flow's own extraction did not show these pins. It read 0.513 ns at ``scan_enable_0_1480/A``,
where sign-off reads 0.854 ns, because the layout stages write the platform's estimate of cut
resistance (2 ohm on Via1 to Via4) into the database, and extraction takes it from there. Sign-off
sets the technology LEF's 20 ohm first. The ECO's copy of the database takes the LEF's values and
is extracted again, after which the same pin reads 0.853 ns and the other pins agree with sign-off
within 15 ps.

The ECO
-------

``make eco`` runs three stages on a copy of ``build/flow/final.odb`` and writes them to
``build/flow_b/``:

- ``eco_start`` sets the technology's cut resistance, and the copy is extracted at both corners.
- ``eco_repair`` reads both corners with those parasitics and stepping B's constraints, holds the
  SRAMs, registers, clock tree and SRAM clock branch, and opens to repair only the scan enable nets
  whose loads see more than 0.7125 ns (0.75 ns less 5%), with their drivers. It repairs slew and
  capacitance with a 5% margin and setup, and repairs hold at both corners only where an endpoint
  has less than 20 ps over the 60 ps. Every cell of stepping A is locked while the new cells are
  placed. A cell of stepping A that repair moved goes back, and one made too wide for its place
  takes its old size back. Stepping A's fill returns wherever no new cell stands, and the wires of
  the changed nets are taken out for an incremental global route.
- ``eco_route`` routes the changed nets in detail and checks routing and antennas. Extraction,
  the GDS merge and the final reports are those of stepping A's flow.

On the layout of ``ad3ea70``:

.. code-block:: text

   scan enable nets opened to repair: 4
     scan_enable_1_185_net (0.853 ns)
     scan_enable_2_21_net (0.833 ns)
     scan_enable_2_23_net (0.851 ns)
     scan_enable_2_24_net (0.768 ns)
   ECO cells: 10 added, 6 resized, 0 moved, 0 removed, of 51735
   router violations after the ECO: 0

Slew repair put 10 buffers on five nets and resized nine cells, six of them stepping A's. It made
the drivers of the four scan enable nets smaller once the new buffers had taken their far loads.
Hold at the fast corner was +0.025 ns in the ECO's own timing, above the 20 ps margin, so no hold
repair ran.

Two earlier trials changed the script. In one, on a layout of the flow then in progress, a cell
resized in place (``rebuffer10996``, ``sg13g2_buf_1`` to ``_2``) was moved one row by the
legalizer, which would have failed the frozen placement. In the other, on this layout, hold repair
ran although no endpoint missed the margin, and padded 192 endpoints that met it narrowly with 127
buffers (hold +0.083 ns, 164 instances changed). The ECO now repairs hold only where it is
needed, so that a layout that already meets stepping B changes as little as possible.

Results
-------

Sign-off figures of the layout of ``ad3ea70`` under stepping B's limits
(``build/signoff-b-before``) and after the ECO (``build/signoff-b-dev``), functional mode. Shift
mode gives the same hold at every corner to within 0.1 ps. The project's own checks give the
changed instances and the hold buffer area.

======================================  ==========================  ==========================
Figure                                  Before the ECO              After the ECO
======================================  ==========================  ==========================
Setup slack, slow corner (ns)           +0.976 (shift +1.761)       +0.973 (shift +1.761)
Setup slack, typical, fast (ns)         +2.198, +2.704              +2.198, +2.704
Hold slack, slow, typical (ns)          +0.192, +0.088              +0.192, +0.088
Hold slack, fast corner (ns)            +0.027                      +0.027
Worst slew, slow corner (ns)            0.856, 21 pins over 0.75    0.707 (``rebuffer6925/A``)
Instances added, resized or moved       \-                          16 of 51,735 (0.03%)
Hold buffer area, share of cell area    0.46% (724 cells)           0.46% (724 cells)
======================================  ==========================  ==========================

Sign-off's frozen check counted the same changes (``cells_added=10``, ``cells_resized=6``,
``cells_moved=0``, 133 nets rerouted) and passed its items for logic, clock tree, ports, pins,
pin order, outline and placement. ``make checks-b`` printed:

.. code-block:: text

   PASS instances changed: 16 of 51735 (0.03%), limit 4%: added 10, resized 6, moved 0, removed 0
   PASS SRAMs: 10 kept, 0 changed or removed, 0 added
   PASS registers: 12881 kept, 0 changed or removed, 0 added
   PASS clock tree cells: 4066 kept, 0 changed or removed, 0 added
   PASS clock nets: 4068 with the same loads, 0 differ
   PASS power grid: 51615 shapes at the start, 0 missing, 0 added
   PASS hold buffers: 724 cells, 5461.3 of 1180270.8 um2, 0.46% of cell area, limit 8%

The ECO netlist was proved equal to the RTL (``make equiv-b``), and the scan shift passed through
all 17 chains of it.

The re-frozen design
--------------------

Stepping A's flow now leaves stepping B's margins itself (``runs/margins.rst``), and on the
re-frozen RTL of ``e46b99c`` its layout already met stepping B's limits before the ECO: worst slew
0.660 ns and hold +0.072 ns at the fast corner with 60 ps. ``eco_repair`` opened no scan enable net,
found no slew, setup or hold to repair and changed no cell, and the router changed no wire. A
trial of the whole ``make signoff`` on commit ``edcc44a`` with the ECO's files added failed only
the record check, since ``runs/signoff.csv`` still held the figures of ``c439479``. The clean build
of commit ``e06ede4`` (a fresh clone next to the locked limits, ``make signoff
SIGNOFF_FLAGS=--record``) then ran both sign-off configurations and every check of both steppings:

.. code-block:: text

   ECO cells: 0 added, 0 resized, 0 moved, 0 removed, of 45648
   SIGNOFF PASS kosciuszko: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kosciuszko_b: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS instances changed: 0 of 45648 (0.00%), limit 4%: added 0, resized 0, moved 0, removed 0
   PASS power grid: 44440 shapes at the start, 0 missing, 0 added
   PASS hold buffers: 85 cells, 635.0 of 980296.7 um2, 0.06% of cell area, limit 8%

======================================  ==========================
Stepping B, re-frozen design            Sign-off figure
======================================  ==========================
Setup slack, slow corner (ns)           +0.883 (shift +1.893)
Setup slack, typical, fast (ns)         +2.209, +2.714
Hold slack, slow, typical, fast (ns)    +0.262, +0.145, +0.072
Worst slew, slow corner (ns)            0.660 (``rebuffer14473/A``)
Instances added, resized or moved       0 of 45,648
Hold buffer area, share of cell area    0.06% (85 cells)
DRC, LVS, antennas, router markers      0, clean, 0, 0
======================================  ==========================

Not run or not passed
---------------------

- The record check was not applicable in the clean build, which wrote ``runs/signoff.csv``; later
  runs compare with it.
- Stepping A's extraction used the low cut resistance of its database until commit ``e06ede4``,
  which restores the technology's values before extracting, as sign-off does. Its layout did not
  change, and its final reports now read setup +0.886 ns against sign-off's +0.883 ns.
- The density rules of the DRC deck were not run on either stepping.
- The typical corner's hand-off views and the stand-alone SDCs were built, but no chip has read
  them. The SDCs give up the reconvergence credit between the reference register and a port's
  register (``doc/integration.rst``).
- The ECO's slew repair of the scan enable tree ran only on the layout of ``ad3ea70``. On the
  re-frozen layout nothing needed repair, so the path that adds cells was not exercised there.
