Release 1.4
===========

Release 1.4 is commit ``8a99af5``; the commits after it on main change only documents and the sign-off record, into which they copy that build's figures. It adds the derivative's first metal stepping, A1 (``kosciuszko_lc_a1``), which reads ``ID`` 0x4B4D_0111 where every released part reads 0x4B4D_0100 (interface, Identification, with the erratum of the released parts). Steppings A, B and C and the derivative as released (A0) stay as they were. All figures in these notes come from one clean build of it: a fresh clone next to the locked limits, an empty build folder, ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt revision A to GDS, applied both ECOs, laid out the derivative from synthesis, held it to release 1.3's digests, ran A1's ECO stages on it and ran the whole sign-off on all five levels and the project's checks, then ``make handoff`` and the hand-off checks.

- **A1 is signed off.** Its run ended ``SIGNOFF PASS kosciuszko_lc_a1: 31 passed; not applicable: rebuilt, levels, record``, and every project check passed on it (``make checks-lc-a1``: scan shift through all 17 chains, no unknown control output after reset, hold buffers, decision latency, outline against A0's floorplan, equivalence of the routed netlist with the patched RTL, and A0's floorplan and scan targets). ``signoff run --release`` then passed on it: ``SIGNOFF PASS kosciuszko_lc_a1: 32 passed; not applicable: rebuilt, levels``, the record check comparing with the figures that the same build wrote into ``runs/signoff.csv``, now committed.
- **The derivative A0 and stepping C stay signed off**: ``SIGNOFF PASS kosciuszko_lc: 30 passed; not applicable: frozen, rebuilt, levels, record`` and ``SIGNOFF PASS kosciuszko_c: 31 passed; not applicable: rebuilt, levels, record``.
- **Steppings A and B are not signed off**, as before: ``SIGNOFF OPEN kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim, faults`` and ``SIGNOFF OPEN kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim``, their west-port erratum, listed in ``tb/pending``. The bench's new cases pass on them; only the listed runs fail.
- Nothing released changed: ``make same-design`` found A's and B's files equal to release 1.0's (7 of 7), C's to release 1.2's (4 of 4) and A0's synthesized and routed netlists, DEF and GDS to release 1.3's (4 of 4, ``runs/release_1.3.sha256``, from the clean build of ``489957e``). The A1 stages ran only after the same comparison of A0 (``same-design-a0``).
- After ``make handoff``, ``make view-compare`` held all 30 timing views (five levels, three corners, two modes) to the block's own port timing within 10 ps, ``sdc-pessimism``, ``mode-pin-arrivals``, ``view-diff-c``, ``view-diff-lc``, ``view-diff-lc-a1``, ``handoff-c-same`` and ``lc-mouth-overflow`` passed, the mask list passed with six masks changed, and every bad input was caught (``checks-bad``, ``checks-b-bad``, ``checks-c-bad``, ``view-compare-bad``, ``view-diff-c-bad``, ``same-design-bad``, ``power-lc-bad``, ``mask-list-bad``, ``mask-list-ci``, ``lc-mouth-overflow-bad``, ``check-bad``, ``lc-check-bad``, ``mutant-92-proof-bad``, ``mutant-92-proof-lc-bad``).
- In the first clean build of this release, five sign-off runs side by side outgrew the machine's memory and the kernel stopped stepping B's. ``make signoff`` now starts A1's run when the derivative's ends, and the build above is a second clean build of the fixed commit.

A1 is A0 with a metal-only ECO (`Derivative stepping A1, metal-only ECO <../../runs/lc_a1_eco.rst>`__, plan: Derivative metal stepping A1). ``eco/lc_a1_id.patch`` changes the ID value in a copy of the RTL, and ``eco/lc_a1_expected_id.patch`` the bench's expected ID in a copy of the bench. In A0's netlist the load of bits 30 and 27 of the read-data register takes a term that is 1 only on the setup edge of a read of ``ID`` that is neither a write nor refused. A spare NOR2 and a spare inverter for each of bits 0 and 4 OR that term into the bit's data pin, four cells of one cluster about 70 um from the flops. Taps were chosen by their estimated slow-corner transition with the new leg. The ECO stages (``make eco-lc-a1``) start only when A0 equals its release digests, and route the seven changed nets with the router's incremental mode. The bench grew cases in its ``regs`` run, which every level runs: a refused write to ``ID``, an idle bus left at 0x01C, and every register read before and after a read of ``ID``.

.. figure:: ../layout_lc_a1.png

   Stepping A1: A0's layout with the four used spare cells framed near the south edge, beside the read-data register

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - A1
     - A0
     - Source
   * - ID
     - 0x4B4D_0111
     - 0x4B4D_0111
     - 0x4B4D_0100 (erratum)
     - bench, ``regs`` run
   * - Setup, slow corner
     - not negative (250 ps)
     - +1.210 ns
     - +1.210 ns
     - sign-off slack
   * - Hold, fast corner
     - not negative (60 ps)
     - +0.085 ns
     - +0.085 ns
     - sign-off slack
   * - New paths through the spares
     - APB budget, 8 of 20 ns
     - setup +8.326 ns (slow), hold +0.345 ns (fast)
     - \-
     - ``make eco-lc-a1`` (changed-net reports)
   * - Slew
     - 0.75 ns
     - 0.694 ns worst (``scan_enable_2_11/A``); 0.222 ns worst on the changed nets (estimated 0.256 ns before routing)
     - 0.694 ns
     - sign-off electrical, changed-net reports
   * - Static IR drop
     - 3%
     - 0.131% VDD, 0.071% VSS
     - the same
     - sign-off ir
   * - Power, workload run, typical corner
     - A0's
     - 28.66 mW
     - 28.66 mW
     - sign-off power
   * - Cells
     - ceiling 56,000
     - A0's layout, no cell added; sign-off's count of the patched RTL's synthesis 28,288 (30,649 synthesized)
     - 28,111 (30,606)
     - sign-off size, frozen
   * - Die
     - at most 2,407,000 um2
     - 2,406,939 um2
     - 2,406,939 um2
     - sign-off goals
   * - Frozen from A0's routed DEF
     - base layers, placement, clock tree, ports, pins, pin order, outline
     - 7 of 7 unchanged
     - \-
     - sign-off frozen
   * - Cells added, removed, resized, moved
     - 0 each
     - 0, 0, 0, 0
     - \-
     - sign-off goals
   * - Nets rerouted
     - \-
     - 9: the 7 changed nets and two tie nets of the cluster
     - \-
     - sign-off frozen
   * - Spare cells used
     - \-
     - 4 of 380: ``spare_2_4``, ``spare_2_5`` (NOR2) and ``spare_2_0``, ``spare_2_1`` (inverters), cluster 2 at (421 to 440, 94 to 104) um
     - none
     - map stage, spare list
   * - Masks changed
     - metal and via only
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
     - \-
     - ``make mask-list``
   * - Equivalence
     - proved
     - routed netlist equal to the patched RTL's synthesis (sign-off equiv, rtl; ``make checks-lc-a1``)
     - proved
     - sign-off, ``make checks-lc-a1``
   * - Mutants, coverage
     - caught or listed; 99.4% lines, 99.3% branches
     - 30 of 30, 19 of 20 (mutant 92, proved equivalent); 99.579%, 99.582%
     - the same
     - sign-off mutants, coverage
   * - Planted faults
     - each fails
     - 3 of 3: A0's ID fails the bench; the term from the bare decode and the term in ``LAMBDA`` each rebuild the ECO stages and fail the netlist simulation
     - 3 of 3
     - sign-off faults
   * - Hold buffers
     - under 8% of cell area
     - 1.07% (997 cells, A0's)
     - 1.07%
     - ``make checks-lc-a1``
   * - DRC, LVS, antennas, router markers
     - none
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - sign-off drc, lvs, antenna, routing
   * - Timing views
     - within 10 ps of the block's own timing
     - 6 of 6; at most 6.2 ps from A0's (``pwdata[0]`` setup, slow)
     - 6 of 6
     - ``make view-compare``, ``view-diff-lc-a1``

Still open
----------

- Steppings A, B, C and A0 read ``ID`` 0x4B4D_0100, listed as an erratum of the released parts; software cannot tell them apart by ``ID``. Steppings A and B keep their west-port erratum.
- A0 and A1 keep A0's 997 hold buffers, placed by the hold repair at global routing against the estimated long SRAM clock branch; 16 of them are needed for the 60 ps limit on the final layout (`Derivative first full pass <../../runs/lc_first_pass.rst>`__, Hold buffers). A later base-layer spin can route the SRAM branch first and repair hold to the limit at global routing (V3).
- The d0 to d2 channel mouths of A0 and A1 keep their global-route overflow (V5). The regenerated mouth table (``make lc-mouth-overflow``) does not reproduce release 1.3's, whose script was lost, and shows A's mouths carrying more than stepping A's (798 against 332 tracks).
- The plan's first estimate of 28,000 cells after scan is 11.9% under the derivative's 31,782; the plan now gives both and why.
- On Metal1, 11 via placements differ, but its shapes do not; the mask list reports the layer, and we count it as unchanged.
- The interface states no value for ``pready`` and ``pslverr`` between accesses, and the bench checks neither. It checks that ``presetn`` clears the read data only at power-up.
- The mask list matches cells by name, so a renamed but identical cell would be reported as a change.
- No run reaches the merge's port hold or a last word with ``cand_ready`` low (A1-3), and the extra backpressure seeds of review Q2 stay out of the description (12-run limit).
- Not run: DRC density rules, feed points against the chip's real TopMetal2 pitch; no chip has read the views.
