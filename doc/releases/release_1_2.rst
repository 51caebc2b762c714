Release 1.2
===========

Release 1.2 is commit ``dc96500``; the commits after it on main change only documents and the sign-off record, into which they copy that build's figures for stepping C. All figures in these notes come from one clean build of it: a fresh clone next to the locked limits, an empty build folder, ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt revision A to GDS, applied both ECOs and ran the whole sign-off on ``kosciuszko``, ``kosciuszko_b`` and ``kosciuszko_c`` and the project's checks on all three, then ``make handoff`` and the hand-off checks.

- **Stepping C is signed off.** The run ended ``SIGNOFF PASS kosciuszko_c: 31 passed; not applicable: rebuilt, levels, record``, and every project check passed on it. ``signoff run --release`` then passed on it: ``SIGNOFF PASS kosciuszko_c: 32 passed; not applicable: rebuilt, levels``, the record check comparing with the figures that the same build had written into ``runs/signoff.csv``, now committed.
- **Steppings A and B are not signed off.** ``SIGNOFF OPEN kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim, faults`` and ``SIGNOFF OPEN kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim``. What is open is their west-port erratum (below), listed in ``signoff/pending``, and fixed in C. Every project check passed on both.
- A and B did not change: ``make same-design`` found their synthesized and routed netlists, routed DEFs and GDS (time stamps cleared) equal to release 1.0's, 7 of 7 files equal to ``runs/release_1.0.sha256``, and every layout figure of A and B in the notes of `release 1.0 <release_1_0.rst>`__ stands.
- After ``make handoff``, ``make view-compare`` held all 18 timing views (three revisions, three corners, two modes) to the block's own port timing within 10 ps, ``make sdc-pessimism``, ``view-diff-c`` and ``handoff-c-same`` passed, and every bad input of the project's checks was caught (``checks-bad``, ``checks-c-bad``, ``view-compare-bad``, ``view-diff-c-bad``, ``same-design-bad``, ``eco-changes-bad``, ``eco-fixed-bad``).

Stepping C changes one term of ``qt_walk`` (``eco/cost_ready.patch``, applied by make to a copy of the frozen RTL): ``cost_ready`` stays low until its CU's ``cand_last`` has been transferred (`plan <../plan.rst>`__, Stepping C). The ECO adds one AND gate ahead of the ``cost_ready`` register in a free site beside its inputs and routes its three nets again (`Stepping C functional ECO <../../runs/feco.rst>`__). A reviewer outside the change read it before it was committed, and its findings are design review rows C1 to C3 and D1 to D3. The bench now draws costs with a CU's first word after idle cycles, costs waiting through pauses of their CU's words, and paused last words beside their costs, up to the CU that closes a CTU's root, and the ``malformed`` run checks that a CU without ``cand_last`` holds the port until ``rst_n``.

.. figure:: ../layout_c.png

   Stepping C: the ECO's gate, framed near the west edge

.. list-table::
   :header-rows: 1

   * - Stepping C target
     - Limit
     - Result
     - Source
   * - Instances added, removed, resized or moved
     - at most 1% of B's 45,648
     - 1 (0.002%): 1 added, 0 removed, 0 resized, 0 moved; 3 nets rerouted
     - sign-off frozen
   * - Setup, hold (B's limits: 250 ps and 60 ps of uncertainty)
     - not negative
     - setup +0.883 ns (slow, func), hold +0.072 ns (fast), the same as B
     - sign-off slack
   * - DRC (with the extra rules), LVS, antennas, router markers
     - none
     - 0, clean, 0, 0
     - sign-off drc, lvs, antenna, routing
   * - Scan shift, unknowns after reset, hold buffers
     - pass
     - 17 chains, each pattern out after exactly its length; 0 unknown of 11,977 samples; 0.06% of cell area
     - ``make checks-c``
   * - Ports, pins, pin order, outline, SRAMs, registers, clock tree, grid
     - unchanged from B
     - unchanged; LEF and pin file equal to B's
     - sign-off frozen, ``make checks-c handoff-c-same``
   * - Equivalence
     - ECO netlist = patched RTL
     - proved against its resynthesis and matched to the RTL copy; own proof against the RTL copy
     - sign-off equiv, rtl; ``make equiv-c``
   * - Decision latency
     - 7 edges
     - 7 (merges 6, root write-backs 7), 238 merges and 18 write-backs with every cost overlap of the bench
     - ``make checks-c``
   * - ``ctu_cycles``, ``copy_fetch_cycles``
     - 3,850; about 2,200
     - 3,708; 2,066 (unchanged)
     - workload run
   * - Mutants
     - 100% and 100%
     - 30 of 30; **19 of 20 (missed, pending)**
     - sign-off mutants
   * - Coverage
     - at least release 1.0's 99.4% and 99.3%
     - 99.576% of lines, 99.436% of branches, with the unreachable ``err_last`` branch left out (99.435% and 99.296% with it)
     - sign-off coverage
   * - Hand-off views against the block's own timing
     - within 10 ps
     - all six within 10 ps; 52 or 53 of 2,779 arc tables differ from B's, by 73.7 ps at most (``cand_last`` setup, slow)
     - ``make view-compare view-diff-c``

Errata of steppings A and B (interface, Coding units and visit order):

- ``cost_ready`` is high through the candidate phase, so a cost offered while its CU's last candidate word waits is accepted first; the CU ends without that word, ``err_last`` is set and the next set can carry a stale start state (design review A2-2). The ``backpressure`` runs fail on it, on the RTL and on both netlists.
- A cost transferred on the same edge as its CU's last word closes its chain one edge late, 8 edges after the cost against the limit of 7 (``nested``, cases ``cost_beside_last`` and ``paused_last``).
- A CU without ``cand_last`` has its cost accepted, where stepping C holds the port (``malformed``).
- Engines for A and B must offer each cost only after its CU's last word has been transferred. Coverage, mutants and A's planted fault cannot be judged on their RTL while runs fail.

Still open
----------

- Stepping C's one surviving control mutant (``stepping_c_control_mutants`` in ``signoff/pending``): it holds the old part of the new ready term at 1, which differs only when a cost buffer with two untaken costs meets a third CU's last word. The walk fetches no third set while two costs wait, so we read it as unreachable; this was not proved, and no test kills it.
- No run reaches the merge's port hold or a last word with ``cand_ready`` low (A1-3), on any stepping.
- The reference model still gives A and B's outcome for a CU without ``cand_last``; the bench checks C's outcome itself.
- Not run: the DRC deck's density rules (left to the chip's fill), the grid's feed points against the chip's real TopMetal2 pitch; no chip has read the views.
