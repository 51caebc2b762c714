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
figures (release notes of release 1.3).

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

Hold buffers
------------

The derivative carries 997 hold buffers (1.07% of the cell area), against 85 on stepping C. We
found them in the released layout (``build/flow_lc_a``) by name, traced each one forward to the
register, SRAM or port input that it delays, and read the stage logs and the final reports. The
timing below comes from our own sessions on copies of its databases: the clock-tree database
global-routed as the stage does it, timed before repair, and the final database with the extracted
slow and fast parasitics, both in the repair's view (stepping B's functional SDC, mode pins free,
so that scan paths are timed too).

Every hold buffer was placed by the flow's own repairs, to the flow's margin of 0.1 ns over the
60 ps uncertainty, and all but 52 by the repair at global routing:

- 32 at detailed placement, where the repair times ideal clocks and found SRAM data inputs without
  their early branch (worst -0.651 ns at ``u_copy_d1_b``). 93 were inserted and 32 are left.
- 20 at the clock tree.
- 945 at global routing, all for the fast corner (22 in the setup repair and 923 in the hold
  repair). At the slow corner no endpoint was under the margin.

At the clock tree, with placement estimates, no endpoint was under 0.1 ns at either corner. With
the global-route estimates, 380 endpoint pins were under 0.1 ns at the fast corner and 30 under 0.
The cause is how global routing lengthened the long clock nets. The SRAM branch's hub stands 25 um
west of the column beside the d0 mouth, near the fullest gcells of the layout, and its net runs
1.42 mm along the column's west side past every mouth. Its global route takes about
3.7 mm of guides on all four signal layers, 842 um of them on Metal2, where stepping A's hub net is
one 1.17 mm run on Metal4. The two northern leaves (line buffer pair and set buffer pair) moved
from about 0.5 to 0.95 ns at the fast corner, so their SRAMs' data and mask inputs lost 0.4 ns of hold.
The upper levels of the register tree grew unevenly in the same way: the north registers (head
queue, ``u_ref``, the set buffers' write data, the north skid buffer) by about 0.21 ns and the west
skid buffers by 0.07 ns. Scan paths between neighbours on different branches, and ports timed
against the mean register arrival, then fell under the margin. Stepping A's global route left its
SRAM clocks where they were and its worst hold at +0.015 ns, and it added 74 buffers.

The detailed router gave the clock nets short routes again. On the final layout the SRAM clocks
arrive within 0.369 to 0.443 ns at the fast corner and the registers spread by 0.257 ns, close to
the clock tree's figures, so most buffers now guard against an estimate. Taking their own delay off
the worst path of each endpoint, 645 of the 997 buffers sit where the path would keep 0.1 ns
without them, 336 where it would keep between 0 and 0.1 ns, and 16 on the two paths that would
fail (a scan input of ``u_xbar.data_q``, whose capture clock is 0.35 ns later than its chain
neighbour's, and ``scan_out``).

==================================================================  =======  =========  =========  ==========  ============  ===========  ===============
Endpoint group                                                      Buffers  Endpoints  Placement  Clock tree  Global route  Worst, none  Under 0.1, none
==================================================================  =======  =========  =========  ==========  ============  ===========  ===============
SRAM data and mask inputs, ``u_lb_pix``, ``u_lb_mode``, set buffer  433      211        6          0           427           +0.180       0
SRAM data inputs, copies d0 to d3                                   98       56         26         0           72            +0.067       32
Output ``ref_data``                                                 110      103        0          0           110           +0.068       53
Outputs ``dec_data`` and ``cost_ready``                             62       34         0          0           62            +0.010       9
Scan inputs, ``u_xbar`` (read and write-data rows, start words)     120      50         0          3           117           -0.016       37
Scan inputs, ``u_ref``, skid buffers, ``u_compare``                 61       29         0          12          49            +0.014       16
Output ``scan_out``                                                 32       12         0          0           32            -0.008       3
Data inputs, ``u_xbar``                                             61       105        0          0           61            +0.073       3
Data inputs, ``u_ref`` and skid buffers                             20       27         0          5           15            +0.045       9
All                                                                 997      627        32         20          945           -0.016       162
==================================================================  =======  =========  =========  ==========  ============  ===========  ===============

A buffer counts in the group of most of the endpoints that it feeds. The last two columns are the
fast-corner hold slack on the final layout with the buffers' own delay taken off, in ns, and the
number of endpoints that would then be under the 0.1 ns margin. The set buffers' inputs (78 of the
211) come from the head queue's write-data register, but their hold loss is the SRAM branch's and
not a skew of their own, and the head queue's slots have one buffer.

Lines from the stage logs, from our session on the clock-tree database routed as the stage does it,
and from the final fast-corner report:

.. code-block:: text

   detail_place.log  0 | 0 | 0 | 0 | +0.0% | -0.651 | -261.191 | u_copy_d1_b.u_macro/A_DIN[62]
   clock_tree.log    fast: registers at 0.939 to 1.056 ns (mean 0.990, spread 0.118), SRAMs at 0.405 to 0.487 ns, offset 0.503 ns, SRAM input hold +0.137 ns with 60 ps
   session, routed   fast: registers at 0.980 to 1.429 ns (mean 1.145, spread 0.450), SRAMs at 0.454 to 0.907 ns, offset 0.238 ns, SRAM input hold -0.055 ns with 60 ps
   global_route.log  [INFO RSZ-0046] Found 252 endpoints with hold violations.
   global_route.log  [INFO RSZ-0032] Inserted 923 hold buffers.
   func_fast.rpt     fast: registers at 0.857 to 1.114 ns (mean 0.978, spread 0.257), SRAMs at 0.369 to 0.443 ns, offset 0.535 ns, SRAM input hold +0.144 ns with 60 ps

   report_checks -path_delay min -to u_lb_pix.u_macro/A_DIN[0] -scenes fast, global-route estimate
      0.161    0.378 ^ clock_sram_hub/X (sg13g2_buf_16)
      0.547    0.925 ^ clock_sram_leaf_4/X (sg13g2_buf_8)
      0.024    0.950 ^ u_lb_pix.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
              -0.055   slack (VIOLATED)
   the same on the final layout, six hold buffers (0.248 ns) ahead of the pin
      0.100    0.282 ^ clock_sram_hub/X (sg13g2_buf_16)
      0.164    0.446 ^ clock_sram_leaf_4/X (sg13g2_buf_8)
      0.017    0.463 ^ u_lb_pix.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
               0.428   slack (MET)

So the early SRAM branch is the largest group, but through its estimated route, not its design:
its lead holds on the final layout. The shift mode accounts for the scan inputs and ``scan_out``
(91 endpoints, 213 buffers), through the same skew. The fast-corner margin accounts for the 160
endpoints that would keep between 0 and 0.1 ns. A0 and A1 keep every buffer. A later base-layer
spin could remove most of them:

- Route the SRAM branch and the upper levels of the register tree before the signal nets, on
  reserved tracks west of the mouths (the hub moved out of the d0 mouth, or a second hub for the
  northern leaves), so that the estimate at global routing matches the routed clock. The wider
  d0 to d2 mouths or the partial blockage listed under V5 of the design review would shorten the
  detours.
- Repair hold at global routing to the 60 ps limit only, and add the margin after detailed routing
  on extracted parasitics. On A0's final layout the margin would then need only the 352 buffers
  on the paths of the 162 endpoints above, 16 of them for the limit itself.
- Leave hold alone at detailed placement, where the SRAM inputs have no early branch yet.
- Give the north and east port registers tree leaves at the mean arrival, against which their
  ports are timed.

Not checked:

- The slacks without buffers take the buffers' delay off the worst path only. No layout without
  them was built, and their loads and routes would change too.
- The repair counted 252 endpoints and our session 380 endpoint pins under the margin before it.
  We did not trace the difference or the order in which the repair took them.
- The hub net's figures are lengths of global-route guides, not of wires. We did not look for the
  cause of the detour beyond the mouths' overflow.
- Scan paths were timed in the repair's merged view, not with the shift-mode SDC, and only at the
  fast corner on the final layout.
- None of the fixes above was tried.
