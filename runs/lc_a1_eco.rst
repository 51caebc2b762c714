Derivative stepping A1, metal-only ECO
======================================

A1 gives the derivative an ``ID`` of its own, 0x4B4D_0111, on A0's base layers (plan, Derivative
metal stepping A1). The RTL change is the ID value alone (``eco/lc_a1_id.patch``), and the ECO
rewires four of A0's spare cells on Metal1 to Metal5. The figures below come from the clean build
of release 1.4 (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, then ``make handoff``),
which gave the same layout, digests and figures as the first build of the stages in the
development folder.

The patch
---------

In A0's netlist the hold of ``u_apb.prdata_q`` is merged into each bit's load gate, so no net
carries the load data of bits 0 and 4 ahead of their hold. The term that the ID needs does exist:
bits 30 and 27 are loaded by ``a21o`` gates whose OR input is ``u_apb._0139_`` (through the buffer
``rebuffer5236``), the AND of the bare decode of 0x01C with the setup edge of a read that is
neither a write nor refused. That term is 0 outside the setup edge, so an OR at the data pins of
bits 0 and 4 gives the patched RTL's next state. The map stage finds the term from the load gates
of bits 30 and 27 and stops if their structure is not as above.

Each bit takes a spare NOR2 of its old data and the term, then a spare inverter into the flop's D
pin. Cluster 2 (at 420.95, 103.75 um) has two free NOR2 and two free inverters and the shortest
legs, 320.7 um in all. It stands just above the 80 um band, about 70 um from the read-data flops,
so the review's concern of 200 to 250 um legs (M3) did not arise on this layout.

.. code-block:: text

   ID term: net5236, the OR input of the load of bits 30 27
   spare cluster 2 at 420.95 103.75 um, 320.7 um of legs in all
   term tap net5236 (sg13g2_buf_1): routed 0.267 ns, estimated with the leg 0.328 ns
   term tap u_apb._0139_ (sg13g2_and2_1): routed 0.120 ns, estimated with the leg 0.163 ns
   term tap chosen: u_apb._0139_
   transition meets u_apb._0058_ (sg13g2_o21ai_1): 0.256 ns estimated, limit 0.75 ns
   ECO netlist: 4 spare cells used (spare_2_4, spare_2_0, spare_2_5, spare_2_1), 0 cells added, 4 nets added

Routing
-------

The route stage gives the seven open nets guides by an incremental global route, and the detailed
router routes them with every other wire in place (2 violations in its first pass, none after the
second). The fill command placed no cell. Sign-off's ``frozen`` check counts 9 nets rerouted: the
seven, the tie net ``spare_2_tie_low_0_net``, which lost all its loads and keeps no wire, and
``spare_2_tie_high_0_net``, which the router moved beside the new wires. Metal5 and the top
metals did not change.

.. code-block:: text

   nets to route: 7 (u_apb._0058_, u_apb._0086_, u_apb._0139_, eco_a1_prdata_0_n, eco_a1_prdata_0_d, eco_a1_prdata_4_n, eco_a1_prdata_4_d)
   fill: no cell added, 116767 cells as in A0
   router violations after the ECO: 0

The changed nets after extraction (``build/flow_lc_a1/reports/final/a1_nets_slow.rpt`` and
``_fast.rpt``):

.. code-block:: text

   net eco_a1_prdata_0_d            pins  2  transition 0.115 ns
   net eco_a1_prdata_0_n            pins  2  transition 0.129 ns
   net eco_a1_prdata_4_d            pins  2  transition 0.089 ns
   net eco_a1_prdata_4_n            pins  2  transition 0.129 ns
   net u_apb._0058_                 pins  2  transition 0.222 ns
   net u_apb._0086_                 pins  2  transition 0.121 ns
   net u_apb._0139_                 pins  6  transition 0.171 ns
   new paths: setup +8.326 ns, hold +0.975 ns     (slow corner)
   new paths: setup +10.435 ns, hold +0.345 ns    (fast corner)

The estimates of the map stage were within 0.04 ns of the routed transitions, and on the safe side.

Results
-------

======================================  ============  ==============================
Figure                                  A0            A1
======================================  ============  ==============================
Setup, slow corner                      +1.210 ns     +1.210 ns
Hold, fast corner                       +0.085 ns     +0.085 ns
Worst transition, changed nets          \-            0.222 ns
Static IR drop, VDD                     0.131%        0.131%
Power, workload run                     28.662 mW     28.662 mW
Cells added, removed, resized, moved    \-            0, 0, 0, 0
Nets rerouted                           \-            9
Spare cells                             380 free      376 free, 4 used
Masks changed                           \-            Metal2 to Metal4, Via1 to Via3
======================================  ============  ==============================

The port timing of A1's views differs from A0's by at most 6.2 ps at the slow corner, 3.5 ps at
the typical and 1.9 ps at the fast one (``make view-diff-lc-a1``), on the ``pwdata`` setup arcs.
Their paths through the write and error gating now also reach bits 0 and 4 through the spares.
Only APB arcs move by 1 ps or more. The mask list (``build/handoff/lc_a1/kosciuszko.masks.tsv``) finds
shapes changed on Metal2, Metal3, Metal4, Via1, Via2 and Via3. On Metal1, 11 via placements differ,
but their Metal1 lies inside the cells' own pins, so the merged Metal1 shapes are the same.

Not checked
-----------

- The ECO was not tried on a rebuilt A0 that differs from the released one. The stages refuse to
  start on one, because ``same-design-a0`` runs first.
- Density rules of the kit's DRC deck were not run, as for A0.
