Release 1.7
===========

Release 1.7 is commit ``76f70a4``; the commits after it on main change documents and the sign-off
record only. It closes the verification gaps that the review of release 1.6 found on every level
(design review, Review of release 1.6 and of the verification on every level) and changes no
released design. The bench was opened again: the interface now states, as tables, the APB timing of
every cycle, the windows after each reset's release, test mode and the outcomes near a CTU start,
and the bench checks them in its twelve runs on all seven levels. The low-power grade's outline
check follows the drop-in rule of the plan, so the release build ends without error. All figures
in these notes come from one clean build: a fresh clone next to the locked limits, an empty build
folder and ``make signoff SIGNOFF_FLAGS=--record`` on ``76f70a4``, then ``make handoff`` and the
hand-off checks in the same folder.

The first clean build, of ``1d00a3c``, was stopped after the kernel killed stepping C's sign-off run
for memory, with four sign-off runs at once on the 47 GB machine. ``make signoff`` now runs three
chains of runs side by side (``76f70a4``), and the build was made again from an empty folder.

- **Every level keeps its verdict of release 1.6, on the new bench.** ``SIGNOFF PASS
  kosciuszko_c: 31 passed``, ``SIGNOFF PASS kosciuszko_lc: 30 passed``, ``SIGNOFF PASS
  kosciuszko_lc_a1: 31 passed``, ``SIGNOFF PASS kosciuszko_lc_fast: 31 passed`` and ``SIGNOFF PASS kosciuszko_lc_lp: 31 passed``.
  Steppings A and B stay open on their west-port erratum (``tb/pending``): ``SIGNOFF OPEN
  kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim, faults`` and ``SIGNOFF OPEN
  kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim``. On A and B the seven runs
  without the erratum, which hold every new check, pass on the RTL and on both netlists (14 of 24
  netlist runs, the ten others being the five erratum runs).
- **The layouts are those of release 1.6.** The rebuilt figures wrote ``runs/signoff.csv`` unchanged,
  and ``make same-design`` held every released level to its digests (C 4 of 4 files, A0 4 of 4, A1 3 of 3 and the speed grade 3 of 3, with A and B, after ``make handoff``).
- **The release build ends without error.** ``make signoff`` exited with status 0 after 154 min 13 s, the layouts coming from their caches in the first minutes, with every project check passed on all seven levels (``checks``, ``checks-b``, ``checks-c``, ``checks-lc``, ``checks-lc-a1``, ``checks-lc-fast``, ``checks-lc-lp``). The low-power grade's outline check reads
  A0's outline exactly at the floorplan and on the routed layout, and a start of 0.548 (0.552 with
  8,496 um2 of mouth blockages) against the 0.560 ceiling (plan, Derivative low-power grade, Area
  gate).
- **Planted faults.** Sign-off's fault check caught all ten on stepping C (the three of release 1.2
  and seven new ones) and all four on A0 (three of the head queue and ``lc_spill_kept``), with
  A1's three and the low-power grade's five as before, and the speed grade's four.
- ``make handoff`` wrote the views of all seven levels, and the hand-off checks then passed in the same folder: ``view-compare`` held every timing view (seven levels, three corners, two modes) within 10 ps of the block's own port timing, and ``sdc-pessimism``, ``mode-pin-arrivals``, ``view-diff-c``, ``view-diff-lc``, ``view-diff-lc-a1``, ``view-diff-lc-fast``, ``view-diff-lc-lp`` (every pin on its side, in its order and at A0's place and layer), ``handoff-c-same``, ``lc-mouth-overflow``, ``lc-lp-mouth-overflow``, ``lc-lp-clock-channels``, ``mask-list``, ``lc-fast-a0-timing``, ``lc-fast-recode-proof``, ``lc-fast-products``, ``same-design``, ``lc-lp-power-record`` and ``lc-lp-outline-check`` passed. Every bad input was caught: ``checks-bad``, ``checks-b-bad``, ``checks-c-bad``, ``checks-lc-fast-bad``, ``checks-lc-lp-bad`` (with the new start over the ceiling and outline one site wider), ``view-compare-bad``, ``view-diff-c-bad``, ``same-design-bad``, ``power-lc-bad``, ``power-lc-fast-bad``, ``mask-list-bad``, ``mask-list-ci``, ``lc-mouth-overflow-bad``, ``check-bad``, ``lc-check-bad``, ``mutant-92-proof-bad``, ``mutant-92-proof-lc-bad``, ``lef-compare-bad``, ``lc-fast-a0-timing-bad``, ``sdc-pessimism-fast-bad``, ``lc-fast-area-gate-bad``, ``lc-fast-recode-proof-bad``, ``lc-fast-products-bad``, ``lc-fast-recode-bench-bad``, ``lc-lp-drop-in-bad``, ``lc-lp-proof-bad``, ``lc-lp-bench-bad``, ``lc-lp-power-record-bad``, ``lc-lp-outline-check-bad``, and, beside them, ``bench-q2-bad``, ``spill-probe-bad`` and ``merge-hold-probe-bad``.
- CI (``.ci/run`` on a fresh clone of ``76f70a4`` with an empty environment) passed in 20 min 7 s, while the hand-off checks of the release build ran beside it. CI runs sign-off's bench, mutant and coverage checks of every level on the new bench.

Bench
-----

The twelve lines of every design description are unchanged, and no check of release 1.6's bench
was removed. Against release 1.6 (``git diff 5ac7147 -- tb``):

- Added in every run: ``apb_host`` holds ``pready``, ``pslverr`` and ``prdata`` to the interface's
  APB timing table in every ``pclk`` cycle, with a model of the held read data, and requires each
  access to be answered at the first edge at which the register logic is out of reset, no later
  and no earlier (W5, and the carried gaps on ``pready`` and ``pslverr`` between accesses and on
  ``presetn`` clearing the read data).
- Added to ``rst_core``: a ``COMMIT`` of a set that is not the default at once after each of its
  five ``rst_n`` releases, which must be cancelled (W1), and ``rst_n`` of exactly 80 ns inside a
  ``ref_ready`` stall and during a read-back of spilled beats, with the whole case from its start
  after each (W2). ``neighbours`` gained a control that holds ``ref_ready`` at a given beat without
  taking a random draw, so the other runs keep their sequences.
- Added to ``rst_apb``: at-once reads of ``ACTIVE_SIZE`` and ``STATUS`` after each ``presetn`` in
  functional mode, which read 0, the kept values from answer edge 10, and read data 0 from the
  assertion of ``presetn`` to the first answer (W3).
- Added to ``rst_min``: a fourth sweep with a commit started at 27 points across an 80 ns
  ``rst_n``, cancelled up to the second ``pclk`` edge after the release and taken from the third
  (W1). Added to ``regs``: a read under way when ``presetn`` is asserted, and reads whose setup
  phase ends at edges 2 and 3 after the release (W5).
- Added to ``enable``: ``CTRL`` cleared and an unchanged set committed at drawn offsets around CTU
  starts 6 to 10 and, after a minimum ``rst_n``, 1 to 10, with both stated outcomes, one
  generation step per commit and no set after a stop (W4).
- Changed: the access in the first cycle after a release. In ``rst_core`` it is now the
  ``COMMIT`` that W1 asks for, and the read of ``CTRL`` follows it back to back with the same
  expected value. In ``rst_apb`` it is now the read of ``ACTIVE_SIZE`` or ``STATUS`` that W3 asks
  for, and the reads of ``CTRL`` and ``COMMIT`` follow it with the same expected values. Only one
  access can start in that cycle, and the new one is checked for its exact wait states as well.
  The old wait-state check after ``presetn`` stays in beside the exact one.

``tb/pending`` gains no row: no run showed a released design differing from the interface.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Row
     - Test
     - Planted fault, which release 1.6's bench passes
     - Outcome on each level
   * - W1
     - ``rst_core``, ``rst_min``
     - ``c_core_reset_unsynced``, ``c_commit_window`` (stepping C)
     - Pass on every level, RTL and netlists (``rst_core`` and ``rst_min`` are among the seven runs that pass on A and B); 15 commits cancelled and 12 taken in the sweep; both faults caught by sign-off on C
   * - W2
     - ``rst_core``; ``make spill-probe``
     - ``lc_spill_kept`` (A0)
     - Pass on every level; on the derivative's four levels the probe found a beat waiting at the port at the first reset and 21 spilled beats waiting with 2 reads in flight at the second; fault caught by sign-off on A0
   * - W3
     - ``rst_apb``
     - ``c_snapshot_kept``
     - Pass on every level; fault caught by sign-off on C
   * - W4
     - ``enable``
     - ``c_enable_late_start``, ``c_generation_twice``
     - Pass on every level, with 4 stops at the CTU and 1 after it, and 3 commits taken before the CTU and 2 before the next; both faults caught by sign-off on C
   * - W5
     - every run, ``rst_apb``, ``regs``
     - ``c_apb_reset_deeper``
     - Pass on every level; fault caught by sign-off on C
   * - APB timing
     - every run
     - ``c_pslverr_held``
     - Pass on every level; fault caught by sign-off on C

Results by level
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 24 22

   * - Level
     - Bench on RTL, netlist runs
     - Faults
     - Coverage, lines and branches
     - Mutants, all and control
   * - A (``kosciuszko``)
     - 11 of 16, 14 of 24
     - open
     - not measured (runs fail)
     - not measured
   * - B (``kosciuszko_b``)
     - 11 of 16, 14 of 24
     - none declared
     - not measured
     - not measured
   * - C (``kosciuszko_c``)
     - 16 of 16, 24 of 24
     - 10 of 10
     - 99.576% (1,408 of 1,414), 99.436% (705 of 709)
     - 30 of 30, 19 of 20
   * - A0 (``kosciuszko_lc``)
     - 16 of 16, 24 of 24
     - 4 of 4
     - 99.579% (1,418 of 1,424), 99.582% (714 of 717)
     - 30 of 30, 19 of 20
   * - A1 (``kosciuszko_lc_a1``)
     - 16 of 16, 24 of 24
     - 3 of 3
     - 99.579%, 99.582%
     - 30 of 30, 19 of 20
   * - Speed grade (``kosciuszko_lc_fast``), 6.734 ns
     - 16 of 16, 24 of 24
     - 4 of 4
     - 99.584% (1,438 of 1,444), 99.582% (715 of 718)
     - 30 of 30, 19 of 20
   * - Low-power grade (``kosciuszko_lc_lp``)
     - 16 of 16, 24 of 24
     - 5 of 5
     - 99.58% (1,421 of 1,427), 99.58% (712 of 715)
     - 30 of 30, 19 of 20

Bench items count the twelve runs and sign-off's own build and limit items. Coverage and mutants
are those of release 1.6 on every level: the new checks sit in the bench, and the RTL lines they
reach were reached before. The control survivor on every measured level is mutant 92, which ``make
mutant-92-proof`` proves equivalent. The speed grade runs at its own 6.734 ns in sign-off, which
adds each level's first clock period to every run; ``make bench-lc_fast`` now does the same.

Probes and seeds, run after the hand-off in the same build: ``make bench-q2`` passed all seven seeds on stepping C, A0, A1 and both grades, and its bad input failed all seven on A0. ``make spill-probe`` passed on A0, A1 and both grades, each showing a beat waiting at the port at the first reset in a stall and 21 spilled beats waiting with 2 reads in flight at the reset during the read-back, and its bad input was caught. ``make merge-hold-probe`` ran 29 runs on each of stepping C and A0 (33,723 first words each) and counted 0 held word and 0 held cost cycles, the closest first word 15 cycles after a hold ended; its bad input was caught.

Errata
------

None. No run of the new bench showed a released design differing from the interface. The window in
which a commit written as ``rst_n`` rises is cancelled (W1) and the snapshot registers' zeros after
``presetn`` (W3) follow from the synchronizers' stated depth and show in ``COMMIT``, the generation
and the registers' values, so the interface states them as the behaviour of every stepping.


Still open
----------

- No run reaches the merge's port hold (design review A1-3, G3), and no proof shows it
  unreachable from the ports. ``make merge-hold-probe`` counted no held word or cost cycle, and
  with the hold taken out of the walk (``tests/cases/c_merge_hold_removed.patch``) all twelve runs
  still pass, so a fault in the hold would pass the bench. A proof needs the assembler's ordering of
  sets against the merge's writes and was judged to take days.
- A read-return stage of the head queue left out of the reset list (review Q6) would still clear in
  any reset of 80 ns, so no run can fail on it.
- The bench does not read the snapshot registers at answer edges 6 to 9 after ``presetn``, where
  either snapshot is allowed, nor at edges 3 to 5 after an ``rst_n`` release. No access has
  ``presetn`` asserted between its answer and its transfer, a case the interface does not state.
- The enable run saw the stop after the CTU once on each level. Its offsets are centred about 1.5
  ``pclk`` cycles early, so other draws could miss that outcome and fail the run's own count.
- Global-route overflow before detailed routing: A0 and A1 1,195 tracks, the speed grade 1,559, the
  low-power grade 914. The router ended with no violation on each.
- The low-power grade's 203 hold buffers that the resizer refuses to remove were not checked one by
  one. Its proof against A1 covers the functional mode and reads x as zero. Sign-off's RTL
  comparison leaves 81 compare points of ``s1_rate_q`` to random simulation. The power record's
  session misses the SRAM read-data outputs, and the load-rate script has no bad input.
- Carried over: the speed grade is not a drop-in and its hold buffers were not set against need;
  steppings A, B, C and A0 read ``ID`` 0x4B4D_0100; A and B keep their west-port erratum; A0 and
  A1 keep 997 hold buffers; the mask list matches cells by name; the DRC density rules and the feed
  points against the chip's real TopMetal2 were not run; no chip has read the views.

