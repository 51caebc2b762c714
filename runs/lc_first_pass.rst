Derivative first full pass
==========================

The low-cost derivative was laid out in arrangement A (``runs/lc_floorplan.rst``) from the RTL of
commit ``e2eda5b`` with the flow of commit ``fd97814`` (``make lc-final``, 8 threads), and signed
off with ``signoff run signoff/kosciuszko_lc.toml`` in the same build. Every check passed but the
record, because ``runs/signoff.csv`` had no row for the derivative yet:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 0 s
   PASS  drc          3 of 3 items passed, 974 s
   PASS  faults       3 of 3 items passed
           error run: runs/signoff.csv has no row for kosciuszko_lc: run once with --record, and commit it
   SIGNOFF FAIL kosciuszko_lc (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

No violation was left for an ECO stage to fix: the flow's own repairs closed setup, hold, slew and
capacitance, and the router ended with no violation after fill. The release build records the
figures (README).

Figures
-------

==========================================  ============================  ============================
Figure                                      Derivative                    Stepping C (release 1.2)
==========================================  ============================  ============================
Synthesized cells, registers                30,618, 5,519                 32,680, 10,097
Cells after scan (scan-enable buffers)      31,782 (1,164)                34,757 (2,076)
Sign-off's cell count                       28,111                        30,435
Cell area after scan, at the floorplan      575,954 um2                   847,526 um2
Core                                        1352.16 x 1731.24 um          1467.36 x 1803.06 um
Die                                         2,406,939 um2                 2,715,825 um2
Aspect, utilization at the floorplan        1.280, 0.560                  1.229, 0.560
Setup, slow corner                          +1.210 ns                     +0.883 ns
Hold, fast corner (60 ps)                   +0.085 ns                     +0.072 ns
Worst slew on core nets, slow corner        0.694 ns                      0.660 ns
Static drop VDD, VSS                        0.131%, 0.071%                0.065%, 0.060%
Power, workload run, typical corner         28.66 mW                      32.08 mW
Hold buffers                                997 cells, 1.07% of area      \-
Spare cells                                 380 in 38 clusters, 114 ties  none
==========================================  ============================  ============================

Stepping C's layout is stepping A's with one ECO gate, so its column gives stepping A's synthesis,
scan and area figures (``runs/closure.rst``) with the gate, and the sign-off figures of stepping C
in the clean build of release 1.3.

The worst setup path runs from the APB's active configuration (``u_apb.active_lambda_q[2]``) to
``u_compare.s1_rate_q[31]``, an RD-cost path that stepping C also has. The commit data into the head
queue, which review Q1 feared, has +1.504 ns into the slots (from ``u_xbar.read_q[7][51]`` through
the lane logic to ``u_ref.u_queue.g_slot[7].data_q[91]``) and +1.534 ns into the write-data
register, from ``report_checks`` on the routed database with the flow's slow extraction and
stepping B's functional SDC. The worst output is ``dec_data[24]``
at +1.865 ns, because the east pins' output registers now sit in an 80 um band.

Spare cells
-----------

The stage ``spare_cells`` runs between scan stitching and detailed placement. It adds 38
clusters of ten cells (two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an
``sg13g2_and2_1``, an ``sg13g2_mux2_1``, an ``sg13g2_buf_1`` and an ``sg13g2_dfrbpq_1``), 1.00%
of the 37,966 standard cells then placed, on a grid of 172.4 um over the logic region and one in
each channel. Each cluster has two ``sg13g2_tielo`` and one ``sg13g2_tiehi``, because its 19 inputs
would break the fanout limit of 8 on one tie. The flop's clock and data are tied low and its reset
high. All 494 instances are fixed and don't-touch, so that no repair uses or moves them, and the
hand-off file ``kosciuszko.spares.tsv`` lists them with their locations.

How the checks read them:

- Equivalence. Sign-off's ``equiv`` compares the routed netlist with the synthesized one and proves
  5,519 of 5,519 registers. The spare flops drive nothing, so they are no compare point and are not
  reported. The project's ``equiv-final`` (the routed netlist against the RTL) passes in the same
  way and drops them with the buffers and fill.
- Timing. The spare flops have a constant clock, so the timer gives them no clock pin: ``clocks``
  counts 5,531 clock pins (5,519 registers and 12 SRAMs), and ``constrained`` finds no register
  clock pin without a clock and no unconstrained endpoint. Their tied inputs start no path.
- Scan. The spares are added after stitching, so no chain passes through them. The chain tracer
  of ``scan-shift`` follows scan flops only, and all 5,519 are on the 17 chains. The spare flops
  are plain flops, not scan flops, and the tracer does not report them.
- Structure. They are not listed as unread inputs, undriven nets or constant outputs.

Sign-off does not say that a spare cell is a spare. That they are off the chains and untouched by
the repairs follows from the stage order and the don't-touch, and was read from the final DEF (all
494 fixed, at the locations of the stage), not from a check of its own.
