Release 1.9
===========

Release 1.9 is commit ``06a8f3f``; the commits after it on main change documents and the sign-off
record only. The register side's copy of the core reset, which release 1.8 wrote as two flip-flops
in ``apb_regs``' own body, is now a synchronizer wrapper, and every level is laid out again from
that RTL. The frozen RTL of ``rtl/`` and ``rtl_lc/`` stays as it is: ``eco/core_reset_status.patch``
carries the change into the copy in ``build/rtl_mended/`` that every level's description reads, and
the speed and low-power grades carry it in their own ``apb_regs.sv``. Stepping B's timing ECO,
stepping C's functional ECO and A1's metal ECO run on the new layouts of A and A0 as before, so none
of their scripts or patches fell out of use.

All figures come from clean builds: a fresh clone next to the locked limits, an empty build folder,
the layouts made first (``make rtl-mended rtl-c rtl-lc-a1``, then ``make final eco eco-c
lc-lp-final tb-lc-lp`` beside ``make lc-final eco-lc-a1 lc-fast-final tb-lc-fast``) and then the
sign-off runs. Six levels' figures come from the build of ``17e0f18`` and its ``make signoff
SIGNOFF_FLAGS=--record``, in which the speed grade failed its antenna item. The speed grade's
routed ECO now keeps an antenna margin (``329bf13``), and its figures come from the build of
``06a8f3f``, whose sign-off run of it is ``make signoff``'s command for that level. Every layout
file of that build equals the release's digests (``make same-design``: 11, 4 and 9 files), and
those of the six other levels equal the files of ``17e0f18``'s build.

The change
----------

- ``u_apb.u_core_run_sync`` is a ``sync_bit`` on ``pclk`` whose clear is tied inactive. It takes
  ``core_rst_apb_n``, the output of ``rst_n``'s reset synchronizer in ``pclk``, as data: the same two
  flip-flops without reset as before, so the windows at the ports and the interface do not change.
- The flow finds a synchronizer's first stage by its name (``meta_q``), so the scan stitch now pairs
  the two flip-flops like every other synchronizer's, and no chain can end on the first. In every
  final netlist the scan input of ``u_apb.u_core_run_sync.sync_q`` comes from
  ``u_apb.u_core_run_sync.meta_q``; the ``pclk`` chain keeps 166 flops.
- ``make reset-domains`` also requires that every register, with or without reset, that takes data
  from another clock, from a reset synchronizer's output or from a reset pin be the first stage of a
  ``sync_bit`` or ``reset_sync``, unless, for data from another clock, a ``sync_bit`` output of its
  own clock whose input comes from the source's clock also feeds it. Every level's RTL passes with 9
  first stages. ``make reset-domains-inline-bad`` catches release 1.8's RTL
  (``u_apb.core_run_meta_q``) and a copy that reads the commit acknowledge in ``pclk`` without its
  synchronizer (``u_apb.commit_request_q``).
- The sign-off crossing entry of ``rst_n`` and ``presetn`` says that in ``pclk`` the output of
  ``rst_n``'s reset synchronizer is data for ``u_apb.u_core_run_sync``, not a reset.
- ``flow/eco_repair.tcl`` holds a resized cell of stepping A at its old size when the new size would
  take it past the end of its row, as it did for a cell that would overlap a neighbour. Stepping B's
  ECO on the new layout of A had stopped in its placement check on such a cell (``runs/sync_wrapper.rst``).
- The speed grade's routed ECO bridges, with metal alone, every net within the flow's 10% margin of
  an antenna ratio (``eco_antenna_bridges``). Sign-off's antenna check had found one SRAM address
  net at 203.35 against 200, which the router's own check counts at 197.05. The bridges changed its
  DEF and GDS, not its netlist; the other levels leave the step off.

Verdicts
--------

- ``SIGNOFF PASS kosciuszko_c: 31 passed`` (faults 13 of 13), ``SIGNOFF PASS kosciuszko_lc: 30
  passed`` (faults 4 of 4), ``SIGNOFF PASS kosciuszko_lc_a1: 31 passed`` (faults 3 of 3),
  ``SIGNOFF PASS kosciuszko_lc_fast: 31 passed`` (faults 4 of 4, in ``06a8f3f``'s build) and
  ``SIGNOFF PASS kosciuszko_lc_lp: 31 passed`` (faults 5 of 5).
  Steppings A and B stay open on their west-port erratum (``tb/pending``): ``SIGNOFF OPEN
  kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim, faults`` and ``SIGNOFF OPEN
  kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim``.
- In ``17e0f18``'s build the speed grade's run failed its antenna item (``net19085`` at 203.35
  against 200, The change) and was stopped after it, so that build's ``make signoff`` did not end
  with status 0. The eight other items that had ended (lock, design, size, structure, equiv,
  placement, crossings, frozen) had passed.
- Setup and hold at the slow and fast corners: A +1.021 / +0.027 ns, B +1.020 / +0.078 ns, C
  +1.020 / +0.078 ns, A0 and A1 +0.917 / +0.073 ns, the speed grade +0.220 / +0.039 ns, the
  low-power grade +0.857 / +0.038 ns. Power: A 32.08 mW, B and C 32.09 mW, A0 and A1 28.73 mW, the speed
  grade 35.17 mW against 36.07 mW, the low-power grade 19.51 mW against 26.4 mW.
  ``runs/signoff.csv`` is the record of these runs, the speed grade's rows from ``06a8f3f``'s build.
- The sign-off command notes on every level that the crossing entry of ``rst_n`` is listed with a
  reason and not verified, that the DRC density rules were not checked, and that some compare
  points of ``u_compare.s1_rate_q`` rest on 20,000 random cycles, not on a proof (112 of 33,127 on
  A, 113 on B, 111 on C, 111 of 19,949 on A0 and A1, 107 of 20,021 on the speed grade, 79 of
  19,981 on the low-power grade).
- The project's checks that ``make signoff`` runs after the sign-off runs, in ``17e0f18``'s build:
  ``checks``, ``checks-b``, ``checks-c``, ``checks-lc`` and ``checks-lc-a1`` passed (scan shift,
  x after reset, hold buffers, decision latency, outline and floorplan, the reset-domain check of
  all six descriptions, the ECO change and fixed-cell checks of B and C, the equivalence of B, C
  and the final netlists, power against stepping C and the proofs of mutant 92). The derivative's
  floorplan and scan check finds its ``pclk`` chain of 166 flops ending on
  ``u_rst_core_apb.sync_q``, a second stage.
  ``checks-lc-fast`` failed at its power comparison, which reads the speed grade's sign-off report
  that the stopped run had not written, and make ended there, before ``checks-lc-lp``. ``make
  checks-lc-lp`` then ran by itself in the same build and passed (area gate, floorplan targets,
  gate proof, clock channels, mouth overflow, scan shift, hold buffers, equivalence, x after reset,
  decision latency and outline).
  ``checks-lc-fast`` did not run in ``06a8f3f``'s build: the speed grade's checks after its
  sign-off are not run for this release.

Layouts
-------

The layout runs and their one cause are in ``runs/sync_wrapper.rst``. Revision A and A0 keep the
cores frozen with their RTL and start at 0.5603 of them, as in release 1.8, over the requirements'
56% by 740 and 585 um2 of cells (open). The cells after scan are the same as in release 1.8.

=================  ==========  =======  =================  ==========================
Level              Die, um2    Start    Router overflow    Cell area, um2 (sign-off)
=================  ==========  =======  =================  ==========================
A, B and C         2,715,825   0.5603   871                981,904 (A)
A0 and A1          2,406,939   0.5603   1,662              694,389 (A0)
Speed grade        2,440,615   0.5679   2,519              701,003
Low-power grade    2,406,939   0.5539   2,107              670,744
=================  ==========  =======  =================  ==========================

The start is the floorplan's: cells after scan, SRAMs and mouth blockages over the core. The
overflow is global routing's own count before its repairs (``GRT-9038``); the channel-mouth check
counts 1,771 tracks on A0 and 1,555 on the low-power grade. The router ended every layout with no
violation, and sign-off's routing and DRC items passed on every level.

Bench
-----

The bench is release 1.8's, unchanged. It ran on every level's new RTL and netlists, and every level passes but A and B, whose five
erratum runs fail as before.

.. list-table::
   :header-rows: 1
   :widths: 24 26 12 20 18

   * - Level
     - Bench on RTL, netlist runs
     - Faults
     - Coverage, lines and branches
     - Mutants, all and control
   * - A (``kosciuszko``)
     - 11 of 16, 14 of 24
     - open (erratum)
     - not measured
     - not measured
   * - B (``kosciuszko_b``)
     - 11 of 16, 14 of 24
     - none declared
     - not measured
     - not measured
   * - C (``kosciuszko_c``)
     - 16 of 16, 24 of 24
     - 13 of 13
     - 99.578%, 99.441%
     - 100%, 95%
   * - A0 (``kosciuszko_lc``)
     - 16 of 16, 24 of 24
     - 4 of 4
     - 99.581%, 99.585%
     - 100%, 95%
   * - A1 (``kosciuszko_lc_a1``)
     - 16 of 16, 24 of 24
     - 3 of 3
     - 99.581%, 99.585%
     - 100%, 95%
   * - Speed grade (``kosciuszko_lc_fast``), 6.734 ns
     - 16 of 16, 24 of 24
     - 4 of 4
     - 99.586%, 99.586%
     - 100%, 95%
   * - Low-power grade (``kosciuszko_lc_lp``)
     - 16 of 16, 24 of 24
     - 5 of 5
     - 99.582%, 99.584%
     - 100%, 95%

The control mutant that survives on every level that measures them is mutant 92 of ``qt_walk``,
whose proof ``checks-lc`` and ``checks-c`` run.

Hand-off
--------

``make handoff`` and the hand-off checks that read the layouts ran in the development build of
``06a8f3f``, whose 24 layout files equal the release's digests (``make same-design``: 11, 4 and 9
files equal to the three manifests). They had also run on the same build at ``9c37572``, before the
speed grade's antenna bridges, with the same verdicts.
Passed: ``view-compare`` (42 views, seven levels at three corners in two modes, each within 10 ps
of the block's own port timing), ``sdc-pessimism``, ``mode-pin-arrivals``, ``view-diff-c``,
``view-diff-lc``, ``view-diff-lc-fast``, ``view-diff-lc-lp``, ``handoff-c-same``,
``lc-mouth-overflow``, ``lc-lp-mouth-overflow``, ``lc-lp-clock-channels`` (no clock net joins two
channels), ``mask-list``, ``lc-fast-a0-timing`` and ``lc-lp-outline-check`` (start 0.550, 0.554
with the mouth blockages). Bad inputs caught: ``view-compare-bad``,
``view-diff-c-bad``, ``same-design-bad``, ``mask-list-bad``, ``mask-list-ci``,
``lc-mouth-overflow-bad``, ``lef-compare-bad``, ``lc-fast-a0-timing-bad``,
``sdc-pessimism-fast-bad``, ``lc-lp-drop-in-bad``, ``lc-lp-outline-check-bad`` and
``lc-lp-clock-channels-bad``. ``bench-q2``, ``spill-probe`` and
``merge-hold-probe`` with their bad inputs ran in the development build of ``9c37572``, whose RTL
and bench equal the release's: ``bench-q2`` passed 35 runs, ``spill-probe`` passed, and the merge
hold probe saw 0 held word cycles in 29 runs (design review A1-3); each bad input was caught.

``view-diff-lc-a1`` failed, as in release 1.8: A1's views differ from A0's on 605 of 2,779 arc
tables at the slow corner, by up to 295 ps on APB setup arcs (``psel``, ``pwdata``), on 571 at the
typical corner by up to 172 ps and on 570 at the fast corner by up to 90 ps, and the typical views'
two ``scan_out[0]`` rise transition tables are of different sizes. Sign-off finds the same worst
slacks on both (+0.917 / +0.073 ns). The cause was not traced.

Not run in this release: the low-power grade's power record, and the bad inputs that need a release
build's sign-off runs (``checks-bad``, ``checks-b-bad``, ``checks-c-bad``, ``checks-lc-fast-bad``,
``checks-lc-lp-bad``, ``power-lc-bad``, ``power-lc-fast-bad``, ``lc-check-bad``,
``mutant-92-proof-bad``, ``mutant-92-proof-lc-bad``, ``lc-lp-power-record-bad``). CI runs several
of them on its own layouts (Building and checking).

Still open
----------

- Revision A and A0 start at 0.5603 of their frozen cores, over the requirements' 56% by 740 and
  585 um2 of cells. Growing the cores would take both dies over their limits and move the chip's
  pins.
- Every layout starts detailed routing with global-route overflow (table above), against the rule
  to start it only without.
- ``view-diff-lc-a1`` fails (Hand-off).
- Only the speed grade's routed ECO keeps an antenna margin after detailed routing; the other
  levels passed sign-off's antenna item without one, where the router's check and sign-off's differ
  by a few percent of the ratio.
- No run reaches the merge's port hold (design review A1-3), and no proof shows it unreachable.
  The interface's bound on the stop after the last cost rests on the same finding.
- The bench checks the snapshot registers loosely at answer edges 1 to 3 after ``rst_n`` falls
  (the old snapshot, the defaults or 0), does not check the running and idle bits of the first
  snapshot after a release, and finds the position fault of a take in 4 or 5 of its 40 takes at the
  end of a CTU. Its model of the register side's view holds for resets of two ``pclk`` edges or
  more, which is all the bench applies. The interface's two crossing bounds hold one edge for
  metastability that no simulation shows, and the path of a stop that waits for the decision word
  before it, and the extra edge of steppings A and B, were reached by no run.
- The reset-domain check finds synchronizers by their wrappers and first stages by name. A crossing
  into a register that a ``sync_bit`` of the source's clock qualifies passes without any judgement
  of whether the crossing data is held while that ``sync_bit`` reports it; its reset rule still
  judges registers without a reset only as sources, so such a register that takes data from a
  register that another reset clears at once is judged only where that data comes from another
  clock or a reset, by the synchronizer-stage rule.
- Carried over from release 1.7: Q6's read-return reset cannot fail a run; the snapshot reads at
  answer edges 6 to 9 after ``presetn`` are not checked; the enable run saw the stop after the CTU
  once on each level; the low-power grade's remaining hold buffers were not checked one by one and
  its proof reads x as zero; compare points of ``s1_rate_q`` rest on random simulation (Verdicts);
  the power record misses the SRAM read-data outputs; the speed grade is not a drop-in; steppings A,
  B, C and A0 read ``ID`` 0x4B4D_0100; A and B keep their west-port erratum; the mask list matches
  cells by name; the DRC density rules and the feed points against the chip's real TopMetal2 were
  not run; no chip has read the views.
