Release 1.5
===========

Release 1.5 is commit ``7f92fdb``; the commits after it on main change documents and the sign-off record, into which they copy that build's figures, and the order of ``make ci``, which since ``63eb62c`` runs the same checks in two groups side by side. It adds the derivative's speed grade (``kosciuszko_lc_fast``): A1's function at 148.5 MHz (6.734 ns) from the chip's video clock, reading ``ID`` 0x4B4D_0120, laid out anew from synthesis on the derivative's floorplan (plan, Derivative speed grade; `Speed grade layout <../../runs/lc_fast_layout.rst>`__). Steppings A, B and C, A0 and A1 stay as released. All figures in these notes come from one clean build: a fresh clone next to the locked limits, an empty build folder and ``make signoff SIGNOFF_FLAGS=--record`` on commit ``d04dcc9``, which rebuilt revision A to GDS, applied both ECOs, laid out the derivative from synthesis, ran A1's ECO stages on it, laid out the speed grade from synthesis and ran its ECO stages, and ran the whole sign-off on all six levels and the project's checks. ``make handoff`` then left out the speed grade's views, because no prerequisite named them; ``7f92fdb`` adds that one prerequisite and changes nothing else, and the same build folder then ran ``make handoff`` and the hand-off checks at ``7f92fdb``.

- **The speed grade is signed off.** Its run ended ``SIGNOFF PASS kosciuszko_lc_fast: 31 passed; not applicable: rebuilt, levels, record``, and every project check passed on it (``make checks-lc-fast``: the area gate, the floorplan and scan targets, the power limit, scan shift through all 17 chains, hold buffers, the routed netlist equivalent to the fast RTL, no unknown control output after reset, decision latency, outline). ``signoff run --release`` then passed on it: ``SIGNOFF PASS kosciuszko_lc_fast: 32 passed; not applicable: rebuilt, levels``, the record check comparing with the figures that the same build wrote into ``runs/signoff.csv``, now committed. One rule of the job was not met: detailed routing started with global-route overflow (below, and Still open).
- **A1, A0 and stepping C stay signed off**: ``SIGNOFF PASS kosciuszko_lc_a1: 31 passed``, ``SIGNOFF PASS kosciuszko_lc: 30 passed`` and ``SIGNOFF PASS kosciuszko_c: 31 passed``.
- **Steppings A and B are not signed off**, as before: ``SIGNOFF OPEN kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim, faults`` and ``SIGNOFF OPEN kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim``, their west-port erratum, listed in ``tb/pending``.
- Nothing released changed: ``make same-design`` found A's and B's files equal to release 1.0's (7 of 7), C's to release 1.2's (4 of 4), A0's to release 1.3's (4 of 4) and A1's routed netlist, DEF and GDS to release 1.4's (3 of 3, ``runs/release_1.4.sha256``, taken from the clean build of ``8a99af5``).
- CI (``.ci/run`` on a fresh clone of main at ``63eb62c``, empty home) passed in 15 min 55 s with the speed grade's lock, design, bench, mutant and coverage checks, its flow to detailed placement with sign-off's early check, and the bad inputs of its own scripts; one after the other, the same checks had taken 22 min 28 s.
- After ``make handoff``, ``make view-compare`` held all 36 timing views (six levels, three corners, two modes) to the block's own port timing within 10 ps, ``sdc-pessimism`` (with the speed grade's SDCs on A0's layout and on its own), ``mode-pin-arrivals``, ``view-diff-c``, ``view-diff-lc``, ``view-diff-lc-a1``, ``view-diff-lc-fast`` (every pin on its side and in its order), ``handoff-c-same``, ``lc-mouth-overflow``, ``mask-list``, ``lc-fast-a0-timing``, ``lc-fast-recode-proof`` and ``lc-fast-products`` passed, and every bad input was caught (``checks-bad``, ``checks-b-bad``, ``checks-c-bad``, ``checks-lc-fast-bad``, ``view-compare-bad``, ``view-diff-c-bad``, ``same-design-bad``, ``power-lc-bad``, ``power-lc-fast-bad``, ``mask-list-bad``, ``mask-list-ci``, ``lc-mouth-overflow-bad``, ``check-bad``, ``lc-check-bad``, ``mutant-92-proof-bad``, ``mutant-92-proof-lc-bad``, ``lef-compare-bad``, ``lc-fast-a0-timing-bad``, ``sdc-pessimism-fast-bad``, ``lc-fast-area-gate-bad``, ``lc-fast-recode-proof-bad``, ``lc-fast-products-bad``, ``lc-fast-recode-bench-bad``).

The released A0 timed at 6.734 ns failed 589 setup endpoints, worst -0.638 ns, in six groups: the λ·R cone into ``u_compare.s1_rate_q`` and the compare chain (42 endpoints, -0.638 ns), the crossbar's write registers (342, -0.536 ns), the ports (91, -0.519 ns at ``dec_ready``), the head queue's commit data and write-data register (104, -0.236 ns), fetch control (3, -0.112 ns) and the SRAM reads (7, -0.108 ns). Hold, recovery, the crossings and the shift-mode reset path (5.620 ns against 6.5 ns) met (`Derivative A0 at 6.734 ns <../../runs/lc_fast_a0_timing.rst>`__). The speed grade changes A0 in five ways, each from a record:

- The λ·R cone is the one RTL change. λ's radix-4 Booth digits are registered beside the active λ when the core takes a set and at the core reset, 24 flops, and stage 1 of ``rd_compare`` multiplies from them (``rtl_lc_fast/``). No port transfer moves and no register read changes. A k-induction proof holds the digit registers to the recode of the active λ in every cycle (``make lc-fast-recode-proof``), an exhaustive simulation holds both products to λ·R for all 2^32 pairs (``make lc-fast-products``), and an RTL assertion holds them at every cost that the bench sends. The planted fault, digits not reloaded at a take, fails the proof and the bench.
- Its cells did not fit A0's core at 56%. The area gate measured 582,704 um2 of cells after scan with 734,714 um2 of SRAMs and 11,328 um2 of mouth blockages, 0.5676 of A0's core against 0.560, and a synthesis for area gave the same netlist, so the core grew by 39 sites (18.72 um) at A0's height, to 0.5599. **The speed grade is not a drop-in for A0**: its pins keep their sides and order, at other positions (integration notes, Derivative speed grade).
- Hold is repaired to the 60 ps limit before routing and the ECO stage adds the margin on the extracted layout, where it found the margin met and added no cell. The SRAM branch kept its estimate at global routing.
- Partial placement blockages west of the d0 to d3 mouths cut the mouths' overflow, but the wires between channels moved to the east die margin.
- The clock tree's leaves are drive 2, as A0's. In the first full run the builder's drive-4 leaves put the clock tree 0.4 mW over and the block at 36.42 mW, above A0's energy a cycle.

.. figure:: ../layout_lc_fast.png

   Speed grade: A0's arrangement in a core 18.72 um wider

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Speed grade
     - A0
     - Source
   * - Core clock
     - 6.734 ns (148.5 MHz)
     - 6.734 ns
     - 8.474 ns (118 MHz)
     - sign-off slack
   * - Setup, slow corner
     - not negative (250 ps, 5% OCV)
     - +0.162 ns (``dec_ready`` to ``u_dec_skid.out_data_q[61]``)
     - +1.210 ns
     - sign-off slack
   * - Hold, fast corner
     - not negative (60 ps)
     - +0.086 ns
     - +0.085 ns
     - sign-off slack
   * - Crossings and reset inputs
     - 6.5 ns
     - met (recovery +1.208 ns)
     - 8 ns, met
     - sign-off slack, constrained
   * - Slew on core nets
     - 0.75 ns
     - 0.596 ns (``u_ref._3864_/A2``)
     - 0.694 ns
     - sign-off electrical
   * - Static IR drop
     - 3% a rail
     - 0.079% VDD, 0.123% VSS
     - 0.131%, 0.071%
     - sign-off ir
   * - Power, workload run, typical corner
     - A0's energy a cycle, 36.07 mW
     - 34.29 mW (clock tree 8.09 mW)
     - 28.66 mW
     - sign-off power, ``make power-lc-fast``
   * - Energy a cycle
     - A0's
     - 231 pJ
     - 243 pJ
     - power over frequency
   * - Cells
     - ceiling 66,000
     - 30,909 synthesized, 28,439 by sign-off's count, 43,908 placed
     - 30,606, 28,111, 43,800
     - sign-off size, placement
   * - Utilization
     - 56% at the area gate
     - 0.5599 of the grown core with the mouth blockages (0.555 without), 0.604 routed
     - 0.560, 0.612 routed
     - ``make lc-fast-area-gate``, ``make outline-check``
   * - Die
     - at most 2,444,000 um2
     - 2,439,773 um2 (1391.04 x 1753.92 um)
     - 2,406,939 um2 (1372.32 x 1753.92 um)
     - sign-off goals
   * - Frozen from A0's routed DEF
     - ports, pin order
     - 0 changes
     - \-
     - sign-off frozen
   * - Hold buffers
     - under 8% of cell area
     - 508 cells, 0.53%
     - 997 cells, 1.07%
     - ``make checks-lc-fast``
   * - Global-route overflow before detailed routing
     - none
     - 1,559 tracks: 516 at the mouths (55, 60, 170, 221 at d3 to d0), 1,043 elsewhere (missed)
     - 1,195: 798 and 397
     - ``make lc-mouth-overflow``
   * - ``ctu_cycles``, ``copy_fetch_cycles``
     - 3,850 and 2,200
     - 3,708 and 2,066
     - 3,708 and 2,066
     - workload run
   * - Decision latency
     - 7 edges
     - 7 (merges 6, write-backs 7)
     - 7
     - ``make checks-lc-fast``
   * - Coverage
     - 99.4% lines, 99.3% branches
     - 99.584%, 99.582%
     - 99.579%, 99.582%
     - sign-off coverage
   * - Mutants
     - caught or listed
     - 30 of 30, 19 of 20 (mutant 92, proved equivalent)
     - the same
     - sign-off mutants
   * - Equivalence
     - proved
     - routed netlist to its synthesis in full; to the RTL 5,500 of 5,608 register next states proved and 108 product bits left to random simulation by sign-off, proved by ``make checks-lc-fast`` and the product check
     - proved
     - sign-off equiv, rtl; ``make checks-lc-fast``
   * - Planted faults
     - each fails
     - 4 of 4 (the recode fault and A0's three head-queue faults)
     - 3 of 3
     - sign-off faults
   * - DRC, LVS, antennas, router markers
     - none
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - sign-off drc, lvs, antenna, routing
   * - Timing views
     - within 10 ps of the block's own timing
     - 6 of 6
     - 6 of 6
     - ``make view-compare``

Still open
----------

- The speed grade started detailed routing with 1,559 tracks of global-route overflow, against the rule to start it only without. The mouth blockages took the d0 to d2 mouths from 318, 211 and 194 tracks to 221, 170 and 60, but the wires between channels then ran round the east end of the SRAM column in the die margin. Relieving that margin moved them west of the column, and lower layer adjustments only lower the figure by lowering the reserve, so no remedy was found in three trials and two full runs (`Speed grade layout <../../runs/lc_fast_layout.rst>`__, Overflow). The router ended with no violation.
- The speed grade is not a drop-in for A0: its core is 18.72 um wider and its pins stand at other positions.
- The 508 hold buffers were not set against the buffers that its extracted layout needs; A0 needed 16 of its 997.
- Sign-off's RTL comparison leaves the 108 product bits of ``u_compare.s1_rate_q`` to random simulation; the project's own equivalence check and the product check cover them.
- The bad input of ``make same-design`` alters a file of revision A, not one of A1's.
- Steppings A, B, C and A0 read ``ID`` 0x4B4D_0100 (erratum of the released parts). A and B keep their west-port erratum. A0 and A1 keep their 997 hold buffers and their mouth overflow.
- Carried over from release 1.4: no value stated for ``pready`` and ``pslverr`` between accesses; ``presetn`` clearing the read data checked only at power-up; the mask list matches cells by name; A1-3 unreached; Q2's seeds out; DRC density rules and feed points against the chip's real TopMetal2 not run; no chip has read the views.
