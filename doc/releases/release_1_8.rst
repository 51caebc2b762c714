Release 1.8
===========

Release 1.8 is commit ``e6b99c5``; the commits after it on main change documents, bad inputs and
the sign-off record only. It mends three faults of the register side and the walk that every level
had (design review, rows K1 to K3), and lays every level out again from the mended RTL. The frozen
RTL of ``rtl/`` and ``rtl_lc/`` stays as it is, and ``eco/core_reset_status.patch`` makes the copy
in ``build/rtl_mended/`` that every level's description reads; the speed and low-power grades carry
the same change in their own files. Stepping B's timing ECO, stepping C's functional ECO and A1's
metal ECO run on the new layouts of A and A0 as before, so none of their scripts or patches fell
out of use. All figures come from one clean build: a fresh clone of ``e6b99c5`` next to the locked
limits, an empty build folder and ``make signoff SIGNOFF_FLAGS=--record``.

The mend
--------

- A ``COMMIT`` write while the register side sees the core in reset is refused with ``pslverr`` and
  changes nothing (K1). The register side sees ``rst_n`` through its ``pclk`` reset synchronizer and
  two more flip-flops, so it sees the assertion two ``pclk`` edges late and the release four.
- No ``pclk`` register is cleared at once by the core reset (K2). The snapshot, the pending commit
  and the handshake clear on the clock edge, and the read data loads only from registers of its own
  reset. ``make reset-domains`` holds this rule in each clock of every level's RTL, and fails on
  revision A's frozen RTL (``make reset-domains-bad``). A zero-delay simulation cannot show the
  fault.
- ``STATUS.idle`` no longer falls in the cycle after a take, and ``STATUS`` shows CTU (0, 0) in that
  cycle when the new size puts the stopped position outside the picture (K3).

The interface gives the new windows after ``rst_n``, from the assertion and from the release, in
Resets (Windows after a release), and test mode keeps them. It also gained the bounds that it
lacked: the take by a stopped core within 4 ``clk`` edges of the ``COMMIT`` transfer, ``COMMIT[0]``
clear within 8 ``pclk`` edges of the take, the decision word within 7 ``clk`` edges of the last
cost, and the stop within 67 ``clk`` cycles of the last cost (68 in steppings A and B when that cost
shares its last word's edge), with wording for words a CU does not send, the error flags under
``presetn``, bits without a field and a CU holding the port with ``enable`` 0.

Verdicts
--------

- ``SIGNOFF PASS kosciuszko_c: 31 passed`` (faults 13 of 13), ``SIGNOFF PASS kosciuszko_lc: 30
  passed`` (faults 4 of 4), ``SIGNOFF PASS kosciuszko_lc_fast: 31 passed`` and ``SIGNOFF PASS
  kosciuszko_lc_lp: 31 passed``. Steppings A and B stay open on their west-port erratum
  (``tb/pending``): ``SIGNOFF OPEN kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim,
  faults`` and ``SIGNOFF OPEN kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim``.
- A1: the first run in the chain judged A1's faults check an error (1 of 3): its ECO gate read a manifest that also listed A, B and C, whose files sign-off's fault copies lack. With A0's digests in a manifest of their own (``069571c``, no design, layout or bench file changed), A1's whole sign-off ran again in the same build: ``SIGNOFF PASS kosciuszko_lc_a1: 31 passed``.
- The speed grade's run is the same command as ``make signoff``'s, run beside its chains into a
  folder of its own to shorten the build. The chain's copy was stopped, so ``make signoff`` cannot end
  with status 0; every other sign-off run is the chain's own.
- Setup and hold at the slow and fast corners: A +1.315 / +0.084 ns, B +1.315 / +0.064 ns, C +1.315
  / +0.064 ns, A0 +1.357 / +0.029 ns, the speed grade +0.148 / +0.061 ns, the low-power grade
  +0.569 / +0.033 ns. Power: A 32.45 mW, A0 28.50 mW, the speed grade 34.36 mW against 36.07 mW,
  the low-power grade 19.39 mW against 26.4 mW. ``runs/signoff.csv`` is the release build's record.
- The project's checks, which ``make signoff`` runs after the sign-off runs, were still running
  when these notes were written. Those that had ended had passed: the scan shift, x after reset,
  hold buffer, decision latency and outline checks of A, B, C and A0, the reset-domain check of all
  six descriptions, and the proof of mutant 92. CI passed on ``069571c`` (``.ci/run`` on a fresh
  clone with an empty environment, 48 min 35 s beside the release build).

Layouts
-------

The layout changes and their causes are in ``runs/mended_rtl.rst``. In short:

- Revision A and A0 keep the cores frozen with their RTL. Sized afresh, the mended cells (812 um2
  more in A0's synthesis) widened each core by one site and took both dies over their limits. Kept,
  they start at 0.5603 of their cores, over the requirements' 56% by 740 and 585 um2 of cells
  (open). The speed grade grows from A0's core by 40 sites, one more than before (die 2,440,614 um2
  against 2,444,000), and the low-power grade keeps A0's outline at 0.5539.
- The reset pins keep one buffer each: scan no longer bypasses the core reset's ``pclk``
  synchronizer, and the clock tree stage holds the reset pins' buffers under dont_touch.
- A1's map taps the ID term only where the net stays within the fanout limit of 8.
- The low-power grade's ECO repairs the design rules again after power recovery, with a 12% margin,
  after an SRAM data input came out at 0.618 ns against its 0.595 ns limit.

=================  ==========  =======  =================  ==========================
Level              Die, um2    Start    Router overflow    Cell area, um2 (sign-off)
=================  ==========  =======  =================  ==========================
A, B and C         2,715,825   0.5603   932                986,985 (A)
A0 and A1          2,406,939   0.5603   1,523              696,216 (A0)
Speed grade        2,440,614   0.5679   3,268              698,145
Low-power grade    2,406,939   0.5539   1,336              662,860
=================  ==========  =======  =================  ==========================

The start is the floorplan's: cells after scan, SRAMs and mouth blockages over the core. The
overflow is global routing's own count before detailed routing; the channel-mouth check counts
1,468 tracks on A0 and 1,081 on the low-power grade. The router ended every layout with no
violation, and sign-off's routing and DRC items passed on every level.

Bench
-----

The twelve lines of every design description are unchanged. ``apb_host`` models the register
side's view of ``rst_n`` and checks ``pslverr`` on every ``COMMIT`` write of every run. ``rst_core``,
``rst_min``, ``rst_apb`` and ``regs`` check the new windows, the refused writes and ``STATUS``
around 540 takes (Testbench, Core reset on the register side, and STATUS around a take). On the
frozen RTL of stepping C and A0 the four runs fail, and on the mended RTL every level passes but A
and B, whose five erratum runs fail as before. Stepping C's faults ``c_commit_in_reset``,
``c_idle_after_take`` and ``c_status_position_late`` are new, and five older ones are planted again
in the mended code.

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
     - 99.579%, 99.441%
     - 100%, 95%
   * - A0 (``kosciuszko_lc``)
     - 16 of 16, 24 of 24
     - 4 of 4
     - 99.582%, 99.585%
     - 100%, 95%
   * - A1 (``kosciuszko_lc_a1``)
     - 16 of 16, 24 of 24
     - 3 of 3
     - 99.582%, 99.585%
     - 100%, 95%
   * - Speed grade (``kosciuszko_lc_fast``), 6.734 ns
     - 16 of 16, 24 of 24
     - 4 of 4
     - 99.587%, 99.586%
     - 100%, 95%
   * - Low-power grade (``kosciuszko_lc_lp``)
     - 16 of 16, 24 of 24
     - 5 of 5
     - 99.582%, 99.584%
     - 100%, 95%

Hand-off
--------

``make handoff`` and the hand-off checks that read the layouts ran in the development build of
the same commits, whose 24 layout files equal the release build's (``make same-design`` on both
folders: 11, 4 and 9 files equal to the three manifests). Passed: ``view-compare`` (every view of
seven levels, three corners and two modes within 10 ps of the block's own port timing),
``sdc-pessimism``, ``mode-pin-arrivals``, ``view-diff-c``, ``view-diff-lc``, ``view-diff-lc-fast``,
``view-diff-lc-lp`` (every pin on its side, in its order and at A0's place and layer),
``handoff-c-same``, ``lc-mouth-overflow``, ``lc-lp-mouth-overflow``, ``lc-lp-clock-channels`` (no
clock net joins two channels), ``mask-list``, ``lc-fast-a0-timing``, ``same-design`` and
``lc-lp-outline-check`` (start 0.550, 0.554 with the mouth blockages). Bad inputs caught:
``view-compare-bad``, ``view-diff-c-bad``, ``same-design-bad`` (after its sed was made to turn
the first scan flop whatever its orientation), ``mask-list-bad``, ``mask-list-ci``,
``lc-mouth-overflow-bad``, ``lef-compare-bad``, ``lc-fast-a0-timing-bad``,
``sdc-pessimism-fast-bad``, ``lc-lp-drop-in-bad``, ``lc-lp-outline-check-bad`` and
``lc-lp-clock-channels-bad``.

``view-diff-lc-a1`` failed: A1's views differ from A0's on 593 of 2,779 arc tables at the slow
corner, by up to 130 ps on APB setup arcs and 48 ps on ``scan_out[3]``, and two ``prdata``
transition tables stand on other indices. The cause was not traced.

Not run in this release: ``make bench-q2``, ``spill-probe``, ``merge-hold-probe`` and their bad
inputs (stopped for memory while four sign-off runs shared the machine), the low-power grade's
power record, and the bad inputs that need a release build's sign-off runs (``checks-bad``,
``checks-b-bad``, ``checks-c-bad``, ``checks-lc-fast-bad``, ``checks-lc-lp-bad``, ``power-lc-bad``,
``power-lc-fast-bad``, ``lc-check-bad``, ``mutant-92-proof-bad``, ``mutant-92-proof-lc-bad``,
``lc-lp-power-record-bad``). CI runs several of them on its own layouts (Building and checking).

Still open
----------

- Revision A and A0 start at 0.5603 of their frozen cores, over the requirements' 56% by 740 and
  585 um2 of cells. Growing the cores would take both dies over their limits and move the chip's
  pins.
- Every layout, revision A now too, starts detailed routing with global-route overflow (table
  above), against the rule to start it only without.
- ``view-diff-lc-a1`` fails (Hand-off).
- No run reaches the merge's port hold (design review A1-3), and no proof shows it unreachable.
  The interface's bound on the stop after the last cost rests on the same finding.
- The bench checks the snapshot registers loosely at answer edges 1 to 3 after ``rst_n`` falls
  (the old snapshot, the defaults or 0), does not check the running and idle bits of the first
  snapshot after a release, and finds the position fault of a take in 4 or 5 of its 40 takes at the
  end of a CTU. Its model of the register side's view holds for resets of two ``pclk`` edges or
  more, which is all the bench applies. The reset-domain check judges registers without a reset
  only as sources. The interface's two crossing bounds hold one edge for metastability that no
  simulation shows, and the path of a stop that waits for the decision word before it, and the
  extra edge of steppings A and B, were reached by no run.
- Carried over from release 1.7: Q6's read-return reset cannot fail a run; the snapshot reads at
  answer edges 6 to 9 after ``presetn`` are not checked; the enable run saw the stop after the CTU
  once on each level; the low-power grade's remaining hold buffers were not checked one by one and
  its proof reads x as zero; 81 compare points of ``s1_rate_q`` rest on random simulation; the
  power record misses the SRAM read-data outputs; the speed grade is not a drop-in; steppings A,
  B, C and A0 read ``ID`` 0x4B4D_0100; A and B keep their west-port erratum; the mask list
  matches cells by name; the DRC density rules and the feed points against the chip's real
  TopMetal2 were not run; no chip has read the views.
