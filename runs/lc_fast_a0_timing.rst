Derivative A0 at 6.734 ns
=========================

The fast grade starts from A0's function on A0's floorplan, so we first timed the released A0
layout with the fast grade's constraints, before any RTL or layout change (plan, Derivative speed
grade). The run reads A0's routed database ``build/flow_lc_a/final.odb`` and its extracted
parasitics (``final_slow.spef``, ``final_fast.spef``) with A0's settings and the SDCs
``constraints/kosciuszko_lc_fast.func.sdc`` and ``.shift.sdc``, one session for each mode and
corner:

.. code-block:: text

   make -j2 lc-fast-a0-timing       # reports in build/checks/lc_fast/a0_timing_{func,shift}_{slow,fast}.rpt

It ran on commit ``d30a462`` with the fast grade's SDCs and the script ``flow/lc_fast_a0_timing.tcl``
as they stand in this change. For the before column below we ran the same script by hand on the
same database with A0's own constraints (``FLOW_CONSTRAINTS=constraints/kosciuszko_b``), in both
modes at the slow corner. All figures are from the router's timer on A0's extraction, not from
sign-off.

Every endpoint that fails setup or hold, in either mode and at either corner, is put into a cause
group by rules on its start and end pins. Path-delay ends (the 6.5 ns bounds) and recovery and
removal checks are grouped in the same pass. An endpoint that no rule takes fails the target, and
the groups' TNS must equal the timer's own total. ``make lc-fast-a0-timing-bad`` runs the slow
functional session with the head queue's rule taken out (``tests/cases/lc_fast_rules_no_queue.tcl``),
and the target fails as it should, with 104 endpoints unassigned.

Result
------

==================  ==================================  ==========  ==========
Mode, corner        Setup: worst, failing, TNS          Hold worst  Unassigned
==================  ==================================  ==========  ==========
func, slow          -0.638 ns, 589, -93.686 ns          +0.274 ns   0
func, fast          +0.805 ns, 0                        +0.086 ns   0
shift, slow         +0.619 ns, 0                        +0.274 ns   0
shift, fast         +4.221 ns, 0                        +0.086 ns   0
==================  ==================================  ==========  ==========

Only setup at the slow corner in functional mode fails. No hold check, recovery or removal check
and no 6.5 ns bound fails in any session. With A0's own constraints the same database has no
failing endpoint, so every miss below comes from the shorter period.

Failing endpoints by cause, functional mode, slow corner:

==========================  =========  ==========  ==========  ============================================================
Group                       Endpoints  Worst (ns)  TNS (ns)    Start and end (endpoints, worst slack)
==========================  =========  ==========  ==========  ============================================================
Rate and compare            42         -0.638      -7.146      ``u_apb.active_lambda_q`` to ``u_compare.s1_rate_q`` (9, -0.638),
                                                               ``u_cost_skid.out_data_q`` to ``s1_split_q`` (4, -0.415),
                                                               the chain behind them in ``u_compare`` (28, -0.300) and the
                                                               select flip ``u_walk.select_q`` (1, -0.021)
Crossbar registers          342        -0.536      -58.220     ``state_written_q``, ``top_q`` and ``u_walk.count_q`` to
                                                               ``u_xbar.data_q`` (269, -0.536), ``address_q`` (58, -0.381),
                                                               ``corner_q``, ``byte_enable_q``, ``sequence_q``,
                                                               ``state_index_q`` and ``state_word_q`` (15, -0.181)
Ports                       91         -0.519      -20.440     ``dec_ready`` to ``u_dec_skid.out_data_q`` (64, -0.519),
                                                               ``u_ref.stream_beat`` to ``u_ref_skid`` (26, -0.275),
                                                               ``u_dec_skid.out_data_q[24]`` to ``dec_data[24]`` (1, -0.014)
Head queue                  104        -0.236      -7.457      ``u_xbar.read_q``, ``fetch_memory_q`` and ``state_words_q`` to
                                                               ``u_ref.u_queue.g_slot[*].data_q`` (102, -0.236), ``read_q`` to
                                                               ``u_ref.u_queue.sram_write_data`` (2, -0.206)
Fetch control               3          -0.112      -0.210      ``u_walk.walk_depth_q`` and ``u_ref.unit`` to the fetch address
                                                               registers in ``u_ref``
SRAM reads                  7          -0.108      -0.213      ``u_lb_pix`` (4, -0.108) and ``u_lb_mode`` (3, -0.019)
                                                               ``A_DOUT`` to ``u_xbar.read_q``
Total                       589        -0.638      -93.686     equal to the timer's TNS
==========================  =========  ==========  ==========  ============================================================

Each report holds the worst path of every group in full (``report_checks -format full_clock``) and
the list of failing endpoints with their group.

The groups
----------

**Rate and compare.** The worst path is the λ·R product in stage 1 of ``rd_compare``: about 30
cells from ``active_lambda_q[2]`` (launched at 2.275 ns) to ``s1_rate_q[31]``, nearly all of them
drive 1 (``xor2_1``, ``a22oi_1``, ``o21ai_1``), as synthesis for 8.474 ns left them.

.. code-block:: text

   0.475    2.750 ^ u_apb.active_lambda_q[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
   0.357    3.106 ^ u_compare._05716_/X (sg13g2_xor2_1)
   ...
   0.146    8.968 ^ remap16977/Y (sg13g2_o21ai_1)
            8.968   data arrival time
            8.330   data required time
           -0.638   slack (VIOLATED)

The plan expected -0.530 ns here, from the first pass's +1.210 ns less 1.740 ns. Our session gives
+1.102 ns for this path at 8.474 ns, so the difference of 0.108 ns lies between the two timings
of A0 and not in the new constraints. The split rate from ``u_cost_skid`` goes through the same
multiplier. The chain behind stage 1 (child sum, whole and split sums, split flags and the select
flip) misses by at most 0.300 ns.

**Crossbar registers.** The alignment selects (``state_written_q``, ``top_q``, the walk's
``count_q``) fan out to eight write rows of 64 bits beside the SRAM channels. The worst path has 30
cells, and the last five, wire-loaded inverters and gates among them, take 1.586 ns:

.. code-block:: text

   0.224    7.457 v rebuffer8503/Y (sg13g2_inv_4)
   0.424    7.881 ^ u_xbar._14026_/Y (sg13g2_inv_4)
   0.451    8.331 v rebuffer8508/Y (sg13g2_inv_4)
   0.336    8.667 ^ u_xbar._15879_/Y (sg13g2_a22oi_1)
   0.152    8.819 v u_xbar._15881_/Y (sg13g2_o21ai_1)
           -0.536   slack (VIOLATED)

**Ports.** ``dec_ready`` arrives at 6.941 ns (4.6 ns after the reference register's 2.325 ns) and
reaches 64 data registers of the east skid buffer through 14 buffers and inverters, a ``nand2`` and
the register's input mux, 1.741 ns from the pin to D. The north skid buffer's inputs (``u_ref.stream_beat``) are internal paths. The one
output miss is ``dec_data[24]`` at -0.014 ns. The plan expected +0.125 ns there, from the first
pass's +1.865 ns, where our session gives +1.726 ns at 8.474 ns.

**Head queue.** Commit data from the crossbar's read and fetch registers to the queue slots misses
by 0.236 ns and the write-data register by 0.206 ns, the figures that the plan expected. The path
crosses from the crossbar rows to the queue through 22 cells, several of them drive-1 gates on
long wires (``u_ref.u_queue._3598_`` inv_1 0.472 ns, ``rebuffer8073`` buf_1 0.442 ns).

**Fetch control.** Three address registers of the assembler miss by up to 0.112 ns after about 30
cells of address arithmetic from the walk's depth.

**SRAM reads.** See the line buffer below.

Resets and crossings
--------------------

===========================================================  ==================  ==================
Figure (slow corner unless noted)                            A0's SDC, 8.474 ns  Fast SDC, 6.734 ns
===========================================================  ==================  ==================
Core-reset recovery, ``u_rst_core.sync_q`` to clk registers  +2.211 ns           +0.471 ns
Core-reset removal, slow and fast corners                    +0.945 ns, not run  +0.945, +0.339 ns
Shift-mode reset path, ``rst_n`` to clear pins (arrival)     5.620 ns            5.620 ns
Shift-mode reset path slack (bound 8.0 and 6.5 ns)           +2.119 ns           +0.619 ns
Shift-mode ``presetn`` path, arrival and slack               2.010, +5.663 ns    2.010, +4.163 ns
Functional ``rst_n``, ``presetn`` to their synchronizers     +7.542, +7.634 ns   +6.042, +6.134 ns
Crossing clk to pclk (arrival 0.777 ns)                      +6.888 ns           +5.388 ns
Crossing pclk to clk (arrival 1.009 ns)                      +6.612 ns           +5.112 ns
Crossings at the fast corner                                 not run             +6.073, +5.980 ns
===========================================================  ==================  ==================

The recovery path runs from ``u_rst_core.sync_q`` through the test-mode mux and a chain of 28
buffers (19 of them ``buf_2``) to ``u_xbar.write_q[1]/RESET_B``, arriving at 7.923 ns. It keeps +0.471 ns, more than the
+0.264 ns that the plan took from stepping A. The shift-mode reset path ends at the same register
and arrives 0.880 ns inside the 6.5 ns bound (stepping A: 6.107 ns). The worst crossings are the
status snapshot (``u_apb.held_status_q`` to ``snapshot_q``) and the configuration capture
(``held_lambda_q`` to ``active_lambda_q``), both far inside 6.5 ns.

Line buffer read
----------------

========================  ==========  ============  ==========  ==============  ==============
SRAM                      A_CLK late  Clock to Q    Slack       Slack, 8.474    Fast corner
========================  ==========  ============  ==========  ==============  ==============
``u_lb_pix`` (512x64)     0.972 ns    6.836 ns      -0.108 ns   +1.632 ns       +4.132 ns
``u_lb_mode`` (512x32)    0.975 ns    6.805 ns      -0.019 ns   +1.721 ns       +4.166 ns
========================  ==========  ============  ==========  ==============  ==============

.. code-block:: text

   slow: registers at 2.051 to 2.408 ns (mean 2.217, spread 0.357), SRAMs at 0.831 to 0.929 ns,
         offset 1.288 ns, SRAM input hold +0.492 ns with 60 ps
   fast: registers at 0.857 to 1.114 ns (mean 0.978, spread 0.257), SRAMs at 0.369 to 0.443 ns,
         offset 0.535 ns, SRAM input hold +0.144 ns with 60 ps

The early branch leads the register mean by 1.245 ns at ``u_lb_pix``, as planned. The read still
misses, because the clock-to-output on the path is 6.836 ns (the library's 6.42 ns with the 5% late
derate and the load), and the read mux in front of ``read_q`` adds 0.660 ns
(``rebuffer18371`` buf_2 0.348 ns, ``a22oi_1``, ``inv_1``). An estimate from the library's
figure alone gives about +0.6 ns, and these two terms take it away. The branch cannot simply be
made earlier, since DIN and BM hold at the fast corner keeps only +0.144 ns with 60 ps.

Port paths
----------

The inside time is the period less the budget and the 250 ps setup uncertainty.

========  ======  =============  ========================  ========================
Side      Budget  Inside, 6.734  Inputs, 8.474 to 6.734    Outputs, 8.474 to 6.734
========  ======  =============  ========================  ========================
West      3.8 ns  2.684 ns       +2.047 to +0.307 ns       +3.054 to +1.314 ns
North     4.2 ns  2.284 ns       +1.773 to +0.033 ns       +2.944 to +1.204 ns
East      4.6 ns  1.884 ns       +1.221 to -0.519 ns       +1.726 to -0.014 ns
APB       8.0 ns  11.750 ns      +6.885 ns (pclk)          +10.442 ns (pclk)
========  ======  =============  ========================  ========================

The worst north input is ``ref_ready`` into ``u_walk.cand_ready_q`` at +0.033 ns, so the north
side has no room left either.

What the fast grade needs
-------------------------

A0's synthesis and repairs aimed at 8.474 ns, so its paths carry drive-1 cells and long-wire
repeaters that a synthesis at 6.734 ns will size and restructure. Our reading of each group:

- Rate and compare: the λ·R cone needs the RTL change of the plan (λ's recoded multiples registered
  when a configuration set is taken), because it is 0.638 ns over with about 30 cells in one cycle,
  and the split rate shares the multiplier. The chain behind it (up to 0.300 ns) is left to
  synthesis and sizing.
- Crossbar registers, head queue and fetch control: layout. They are selects and lane logic spread
  over the SRAM channels, and what they miss (at most 0.536 ns) lies mostly in wires and drive-1
  gates. No RTL change is planned for them.
- Ports: layout. The 64 east skid registers must sit beside the east pins with a short, balanced
  tree from ``dec_ready``, and ``dec_data[24]`` needs its register at the pin. The north input at
  +0.033 ns must not get worse.
- SRAM reads: layout, and the tightest fixed path. The read mux and its buffer ahead of
  ``u_xbar.read_q`` must lose about 0.11 ns by sizing and placement, because SRAM input hold keeps
  the branch where it is.
- Core-reset recovery (+0.471 ns), the shift-mode reset path (+0.619 ns) and the crossings pass as
  they stand, and the new layout must keep them.

A trial synthesized A0's RTL at 6.734 ns and placed it with the derivative's flow
(``build/trials/fast_t1``). After the clock tree its log reads:

.. code-block:: text

   slow corner: setup +0.039 ns, hold +0.157 ns
   fast corner: setup +1.143 ns, hold +0.052 ns
   SRAM offset after repair:
     slow: ... offset 0.967 ns, SRAM input hold +0.157 ns with 60 ps
   Design area 1431354 um^2 61% utilization.

Its worst endpoint after repair is ``u_xbar.read_q[8][44]``, the line buffer's read. That is
before routing and on estimated parasitics, with 0.039 ns to spare and above the 56% start that
the area gate holds, so it shows that synthesis recovers most of the groups, not that the fast grade
closes.

Hand-off SDC check
------------------

``make sdc-pessimism`` now also times the fast grade's SDCs. Until the fast grade has its own
layout they are timed on A0's layout and timing views (``build/checks/lc_fast/views``), and the
target takes the fast grade's own views in addition once they are wired. For the fast SDCs the
check also holds every exception, with the comment that gives its reason, unchanged in the hand-off
SDC. ``make sdc-pessimism-fast-bad`` gives it the slow functional hand-off SDC with the clk to pclk
bound loosened to 8.0 ns (``tests/cases/sdc_crossing_loosened.sed``), and it fails as it should.

The run held the other levels' existing views as up to date (``make -o``), because their stamps in
this build folder would have rebuilt stepping A from synthesis. All 36 views passed. The fast SDCs on
A0's layout lose, at most:

=======  ===========  ============  ===========  ======================
Corner   ``ref_*``    ``dec_*``,    ``prdata``,  Least over all ports
         outputs      west outputs  APB outputs
=======  ===========  ============  ===========  ======================
slow     204.0 ps     88.7 ps       24.9 ps      -0.1 ps
typ      55.7 ps      55.7 ps       34.2 ps      -0.0 ps
fast     38.0 ps      38.0 ps       22.6 ps      -0.0 ps
=======  ===========  ============  ===========  ======================

The figures are the same in both modes and equal A0's with its own SDCs within 0.1 ps, because the written-out
delays depend on the clock arrivals of the layout and not on the period. In each of the six views
the six exceptions stand with their reasons: the reset inputs and both crossings bounded at 6.5 ns,
and hold unchecked on the same paths.

Not run
-------

- The fast grade's own layout does not exist yet, so no figure here is the fast grade's. The hand-off
  SDC check and ``make mode-pin-arrivals`` take its views only after its hand-off views are wired.
  ``mode-pin-arrivals`` was run for the released levels only.
- The groups are assigned by name patterns. ``u_ref.stream_beat`` to ``u_ref_skid`` counts as a
  port path because it ends in a skid buffer, though it starts inside the block.
- The timer is the router's on A0's extraction. Sign-off's timer was not run at 6.734 ns, and its
  first-pass figures for A0 differ from this session's by up to 0.139 ns on the paths quoted above.
- SRAM input hold is read from the offset line alone, where it is +0.144 ns at the fast corner.
