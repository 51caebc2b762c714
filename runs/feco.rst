Stepping C functional ECO
=========================

Stepping C fixes the west port of steppings A and B (plan, Stepping C) on stepping B's routed
layout. The RTL change is one term in ``qt_walk``: ``cost_ready_q`` is registered from its old
next state and ``port_done_next``, so that a cost is accepted only after its CU's ``cand_last``.
The patch is ``eco/cost_ready.patch``, which ``make rtl-c`` applies to a copy of the frozen RTL in
``build/rtl_c/``. Nothing of steppings A and B changed. The figures below come from the clean build of release
1.2 (commit ``dc96500``: a fresh clone next to the locked limits, an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record``), unless a line names another run. A trial of the same stages at
commit ``1b54b16`` gave the same figures.

The patch
---------

No tool computes a functional patch, so we derived it from the RTL. Stepping B's netlist already
holds both terms of the new next state: the old one drives the data pin of ``cost_ready_q``, and
``port_done_next`` drives the data pin of ``port_done_q``. One ``sg13g2_and2_1`` between the two
and the data pin of ``cost_ready_q`` makes the new next state. The patched RTL was also
synthesized again as the reference for the equivalence proof (32,794 cells against stepping A's
32,680, since synthesis restructures the walk's port logic). Copying that netlist's cone would
have meant dozens of new gates for one AND term.

``make eco-c`` runs the stages on a copy of ``build/flow_b/final.odb`` and writes each to
``build/flow_c/`` with the thread count of the flow (8):

- ``eco_c_patch`` finds both registers by name, lifts the dont-touch of ``cost_ready_q`` for the
  rewiring, adds the gate and its output net, and writes ``patch.odb``.
- ``eco_c_place`` puts each new cell at the middle of the pins it connects and legalizes it with
  every cell of stepping B locked, takes out the wires of the nets that it joins for an
  incremental global route, puts stepping B's fill back around it and reports timing at global
  route. It stops if a cell of stepping B moved. It writes ``place.odb``.
- ``eco_route`` is stepping B's routing stage: the router keeps every sound wire and routes the
  three open nets, then checks routing and antennas. Extraction, the GDS merge and the reports
  are those of the other steppings.

No repair stage was needed. Setup through the new gate was +1.658 ns and hold +0.291 ns at global
route, and the extracted layout keeps stepping B's worst slacks.

.. code-block:: text

   cost_ready_q: u_walk.cost_ready_q$_DFF_PP0_, data from u_walk._0431_
   port_done_q: u_walk.port_done_q$_DFF_PP0_, data from u_walk._0427_
   ECO netlist: 1 cell and 1 net added
   placed eco_c_cost_ready (sg13g2_and2_1) at 84.48 502.74 um
   nets to route again: 3
   slow corner: setup +0.546 ns, hold +0.277 ns
   fast corner: setup +2.675 ns, hold +0.079 ns
   router violations after the ECO: 0

The picture ``doc/layout_c.png`` and its detail are written by ``make eco-c``
(``flow/eco_c_picture.tcl``) and copied from that build. The slacks at global route are the flow's wire estimates on every net, which read lower than the
extracted figures below. Legalization moved the gate 0.6 um from the position its pins gave, in the logic
region near the west edge, where the walk's port registers are (``doc/layout_c.png`` frames it,
``doc/layout_c_detail.png`` shows 30 um round it).

Results
-------

Sign-off figures of stepping B and stepping C in that build, functional mode. The run ended
``SIGNOFF PASS kosciuszko_c: 31 passed; not applicable: rebuilt, levels, record``.

======================================  ==========================  ==========================
Figure                                  Stepping B                  Stepping C
======================================  ==========================  ==========================
Instances (placed, without fill)        45,638                      45,639
Added, removed, resized, moved          \-                          1, 0, 0, 0
Nets rerouted                           \-                          3
Setup slack, slow corner (ns)           +0.883 (shift +1.893)       +0.883 (shift +1.893)
Setup slack, typical, fast (ns)         +2.209, +2.714              +2.209, +2.714
Hold slack, slow, typical, fast (ns)    +0.262, +0.145, +0.072      +0.262, +0.145, +0.072
Wire length (um), vias                  3,316,209, 367,049          3,316,229, 367,060
Cell area (um2)                         980,296.7                   980,305.8
======================================  ==========================  ==========================

Sign-off's frozen check found the ports, pins, pin order, outline, clock tree and placement of
stepping B unchanged, and counted ``cells_added=1``, ``cells_removed=0``, ``cells_resized=0``,
``cells_moved=0`` and ``nets_rerouted=3``: 1 of 45,648 instances (0.002%) against the target of
1%. Its equivalence check proved the ECO netlist equal to the patched RTL's synthesis, and its
``rtl`` check matched it to the patched RTL. ``make checks-c`` printed:

.. code-block:: text

   PASS instances changed: 1 of 45648 (0.00%), limit 1%: added 1, resized 0, moved 0, removed 0
   PASS registers: 10097 kept, 0 changed or removed, 0 added
   PASS clock tree cells: 2820 kept, 0 changed or removed, 0 added
   PASS power grid: 44440 shapes at the start, 0 missing, 0 added
   scan shift: 17 chains of 164 to 622 flops, each pattern out after exactly its length
   PASS hold buffers: 85 cells, 635.0 of 980305.8 um2, 0.06% of cell area, limit 8%
   x after reset: 0 unknown of 11977 samples of 7 control outputs over 600 clk cycles
   decision latency max 7 over 180 merges and 12 root write-backs (merges 6, write-backs 7)
   decision latency max 7 over 238 merges and 18 root write-backs (merges 6, write-backs 7)

The ECO adds no register, so no scan chain changed. ``make handoff-c-same`` found stepping C's LEF
and pin file equal to stepping B's. The hand-off views of stepping C differ from
stepping B's only on the arcs whose paths the gate joins, by 73.7 ps at most (``cand_last`` setup,
slow corner), and its LEF and pin order equal stepping B's (integration notes, Stepping C).

Not checked
-----------

- The patch was derived by hand and is proved by the equivalence checks. No tool derived it.
- The gate's timing was read at global route and in the extracted sign-off timing, not in a
  simulation with delays.
