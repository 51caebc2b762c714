Release 1.0
===========

Release 1.0 is the design of commit ``e06ede4``, together with the documents and records of the commits after it, which change no design, constraint, flow or configuration file.

- The RTL is frozen at commit ``e46b99c``, after the review of the start- and end-state registers (design review A1-1 to A1-6) reopened it; the change was reviewed again by a reviewer outside it (A2-1 to A2-7). Its outline at 56% is in `plan <../plan.rst>`__ (RTL freeze, Floorplan).
- Revision A's flow leaves stepping B's margins (`Margins for stepping B in revision A's flow <../../runs/margins.rst>`__), so the ECO on the re-frozen layout changed no instance. The ECO's repair was exercised on an earlier layout that missed stepping B's limits (21 pins over 0.75 ns, cleared with 16 changed instances, `Stepping B timing ECO <../../runs/eco.rst>`__).
- Not checked, and left to the chip team: the density rules of the DRC deck (sign-off ran every other rule, the extra ones included), and the feed points of the grid against the chip's real TopMetal2 straps (the static drop rests on an assumed 200 um pitch). The views have not been read by a chip.
- Known gaps in the verification (release 1.1): no run reaches the merge's port hold (A1-3), and the A2-2 case is now reached and fails, as stated in the notes of `release 1.1 <release_1_1.rst>`__. Release 1.2 fixes it in stepping C.

**Release 1.0 was signed off.** Its clean run ended ``SIGNOFF PASS kosciuszko: 29 passed`` and ``SIGNOFF PASS kosciuszko_b: 30 passed`` (not applicable: rebuilt, levels, faults, record, and frozen for A), and every project check passed on both: scan shift through all 17 chains, no unknown control output after reset, hold buffers, decision latency, outline, and for B the instance count, the unchanged SRAMs, registers, clock tree and grid, and the equivalence of its netlist with the RTL. ``signoff/pending`` is empty. ``signoff run --release`` then passed on both configurations in the same build (``SIGNOFF PASS kosciuszko: 30 passed``, ``SIGNOFF PASS kosciuszko_b: 31 passed``, the record check now comparing with ``runs/signoff.csv``).

.. figure:: ../layout.png

   Routed layout: the SRAM column of five facing pairs against the east edge, the logic region to its west

Targets and results
-------------------

These are release 1.0's figures for revisions A and B, which the clean build of release 1.2 reproduced (stepping C's are in the notes of `release 1.2 <release_1_2.rst>`__). They come from one clean build of commit ``e06ede4``: a fresh clone next to the locked limits, an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt revision A to GDS, applied the ECO, ran the whole sign-off on ``kosciuszko`` and ``kosciuszko_b`` and the project's checks on both. Later commits changed only documents and records. ``runs/signoff.csv`` holds the run's figures, `Closure of revision A <../../runs/closure.rst>`__ and `Stepping B timing ECO <../../runs/eco.rst>`__ its records.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Revision A
     - Revision B
     - Source
   * - Core clock, slow corner (1.08 V, 125 C, 5% OCV, 250 ps)
     - 8.474 ns
     - setup +0.883 ns (func), +1.893 ns (shift, 40 ns, the 8 ns bound from ``rst_n``)
     - same layout and slack
     - sign-off slack
   * - Hold, fast corner
     - >= 0 with 40 ps (A), 60 ps (B)
     - +0.092 ns
     - +0.072 ns
     - sign-off slack
   * - Max transition on core nets
     - 1.0 ns (A), 0.75 ns (B)
     - 0.660 ns worst (``rebuffer14473/A``, slow corner)
     - 0.660 ns, no pin over 0.75 ns
     - sign-off electrical
   * - Port budgets (west 3.8, north 4.2, east 4.6, APB 8 of 20 ns)
     - met
     - met; port-register skew 0.120 ns
     - met; 0.120 ns
     - sign-off slack, clocks
   * - Static IR drop per rail
     - 3%
     - 0.065% at 32.1 mW (feed points assume the chip's TopMetal2 pitch, `integration notes <../integration.rst>`__)
     - same
     - sign-off ir, power
   * - Hold buffers
     - < 8% of cell area
     - 0.06% (85 cells)
     - 0.06% (85 cells)
     - ``make hold-buffers``, ``make checks-b``
   * - ECO: instances added, resized or moved
     - at most 4%
     -
     - 0 of 45,648 (the layout already met B's limits); 16 of 51,735 on the development layout
     - ``make eco-changes``
   * - Decision latency, last cost to the chain top's first word at its destination
     - 7 cycles
     - 6 for merges, 7 for the root's write-back; 8 (missed) when the cost is transferred on the same edge as its CU's last word (case ``cost_beside_last``)
     - same RTL
     - ``make decision-latency``, RTL assertion
   * - Longest CTU period at 1080p60 (``ctu_cycles``)
     - 3,850 cycles
     - 3,708
     - same RTL
     - workload run
   * - The block's own copy and fetch cycles (``copy_fetch_cycles``), one set in flight
     - about 2,200 (1,600 with two sets)
     - 2,066
     - same RTL
     - workload run
   * - Cells after scan
     - about 32,000 (ceiling 64,000)
     - 34,756 (32,680 synthesized, 2,076 scan-enable buffers); 45,638 placed with the clock tree, repair buffers and ties
     - same
     - sign-off size, placement
   * - Utilization at the floorplan, aspect, outline
     - 56%, at most 1.3
     - 56.0%, 1.229; die 1487.52 x 1825.74 um (2.716 mm2); 61.0% routed
     - same outline
     - ``make outline-check``, sign-off placement, goals
   * - DRC (with the extra rules), LVS, antennas, router markers
     - none
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - sign-off drc, lvs, antenna, routing
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - release 1.0: 99.4% and 99.3%; 100% and 100%. Release 1.1: not judged while runs fail (99.364%, 99.296%, 30 of 30, 20 of 20 on a copy with the proposed port fix)
     - same RTL
     - sign-off coverage, mutants

The throughput limit is the specification's figure for the chosen size: it gives at most 1,600 cycles with two reference sets in flight and about 2,200 with one, and the design has one (``REF_SETS = 1``, `plan <../plan.rst>`__, Size). More set buffers would not lower the figure in this microarchitecture.
