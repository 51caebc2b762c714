Closure of revision A
=====================

The re-frozen RTL (commit ``e46b99c``) was signed off in two runs, each from a fresh clone next
to the locked limits with an empty build folder.

The first, of commit ``c364b67`` (``make final``, then ``signoff run signoff/kosciuszko.toml
--record``), failed only the static drop, because the feed points in the configuration still came
from the wider outline of ``c439479``:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 511 s
           error drop/VDD: power.sources: ['TopMetal1', 1649.08, 100.0] lies on no wire of VDD
   SIGNOFF FAIL kosciuszko (not signed off): 28 passed; failed: ir; not applicable: frozen, rebuilt, levels, faults, record

``make power-sources`` wrote the feed points for the new outline (commit ``edcc44a``). The second,
of commit ``e06ede4`` with ``make signoff SIGNOFF_FLAGS=--record``, rebuilt revision A to GDS,
applied stepping B's ECO, and ran both configurations and the project's checks on both:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1227 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS kosciuszko: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kosciuszko_b: 30 passed; not applicable: rebuilt, levels, faults, record
   decision latency: pass
   PASS floorplan: cells 847526 um2, SRAMs 633735 um2, utilization 0.560, target 0.56 +/- 0.01
   PASS aspect 1.229, at most 1.3

``signoff run --release`` on both configurations in the same build then passed as well, with the
record check comparing the figures with ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS kosciuszko: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kosciuszko_b: 31 passed; not applicable: rebuilt, levels, faults

Both layouts are the same (stepping B's ECO changed nothing, ``eco.rst``), and the figures below
are revision A's unless stated.

==========================================  ================================================
Figure                                      Re-frozen RTL (``e06ede4``)
==========================================  ================================================
Synthesized cells, registers                32,680, 10,097 (sign-off's count: 32,670, or 30,489 without buffers and ties)
Cells after scan                            34,756 (2,076 scan-enable buffers)
Placed cells, cell area, utilization        45,638, 0.980 mm2, 61.0% with the SRAMs
Core, die                                   1467.36 x 1803.06 um, 1487.52 x 1825.74 um
Setup, slow corner (ns)                     +0.883 func, +1.893 shift (the 8 ns bound from ``rst_n``)
Hold, fast corner (ns)                      +0.092 (40 ps), +0.072 (60 ps, stepping B)
Worst slew on core nets, slow corner        0.660 ns (``rebuffer14473/A``)
Static drop, power                          0.065%, 32.1 mW
DRC, LVS, antennas, router markers          0, clean, 0, 0
Workload                                    ``ctu_cycles`` 3,708, ``copy_fetch_cycles`` 2,066
Coverage, mutants                           99.4% lines, 99.3% branches; 30 of 30, 20 of 20
==========================================  ================================================

Worst paths
-----------

Setup at the slow corner, functional mode, the five worst ``clk`` paths of sign-off's report
(``timing/func/slow_1p08V_125C/setup.rpt`` of the run of ``e06ede4``). All five end in the SRAM pin rows or a set buffer, and
what limits them is the select logic in front of those registers:

=====  ================================  ==============================  ==========  ==============================================
Slack  Start point                       End point                       Path        Limited by
=====  ================================  ==============================  ==========  ==============================================
0.883  ``u_cand_skid.out_data_q[71]``    ``u_xbar.data_q[6][16]``        clk         candidate write: tag compare, take, pin-row data select
0.913  ``u_xbar.top_q[0]``               ``u_xbar.data_q[8][35]``        clk         crossbar: merge write select into ``u_lb_pix``
0.951  ``u_xbar.state_written_q[0]``     ``u_xbar.data_q[8][59]``        clk         crossbar: end-state word select and pin-row data
0.956  ``u_xbar.fetch_memory_q[2][1]``   ``u_ref...data_q[0][9]``        clk         SRAM read data: read-word select, lane bytes, set buffer
0.991  ``u_xbar.top_q[0]``               ``u_xbar.data_q[5][63]``        clk         crossbar: merge write select into ``u_copy_d2_b``
=====  ================================  ==============================  ==========  ==============================================

The other groups of the same report: recovery of the core reset's synchronized release +2.004 ns
(``u_rst_core.sync_q`` to ``u_ref_skid``), the 8 ns bounds of the crossings +6.647 ns
(``u_apb.held_lambda_q`` to ``u_apb.active_lambda_q``), APB inputs +8.036 ns (``paddr[6]``),
outputs +2.572 ns (``dec_valid``). In scan shift, at 40 ns, the worst paths are the reset bound
(+1.893 ns from ``rst_n``), then ``cand_valid`` into its skid buffer at +27.03 ns and ``paddr[6]``
at +26.04 ns; the ``clk`` paths of shift all have more than 27 ns.

Hold at the fast corner, 40 ps of uncertainty, the five worst paths, the same in both modes. Each
is a scan connection (Q or a scan input to the next flop's SCD) that hold repair padded to its
margin:

=====  ==================================  ==========================================  =======
Slack  Start point                         End point                                   Clock
=====  ==================================  ==========================================  =======
0.092  ``scan_in[12]``                     ``u_apb.held_status_q[48]/SCD``             clk
0.092  ``u_walk.cost_ready_q``             ``u_ref...g_group[3].data_q[1][56]/SCD``    clk
0.094  ``u_ref.stage_item[0][13]``         ``u_ref...g_group[0].data_q[7][127]/SCD``   clk
0.094  ``scan_in[5]``                      ``u_compare.child_sum_q[0][15]/SCD``        clk
0.095  ``u_xbar.data_q[1][59]``            ``u_xbar.data_q[1][42]/SCD``                clk
=====  ==================================  ==========================================  =======

The worst functional hold at the slow corner is +0.282 ns (``u_xbar.state_index_q``), and the
removal of the APB reset +0.298 ns at the fast corner.

Clock tree
----------

Insertion delay from the clock port, from the final reports of ``flow/report_final.tcl`` in the
run of ``e06ede4`` (``report_clock_latency`` with the derates, and the register and SRAM arrivals
of its ``sram_offset`` procedure), on the flow's own extraction with the technology's cut
resistance. Sign-off's mean ``clk`` register arrival at the slow corner, 1.967 ns, agrees:

=========  ======================================  ==============================  =====================
Corner     ``clk`` registers (min to max, spread)  ``clk`` SRAMs (offset)          ``pclk`` (skew)
=========  ======================================  ==============================  =====================
Slow       1.854 to 2.116 ns, 0.261 ns             0.733 to 0.765 ns (1.204 ns)    0.480 to 0.550, 0.070
Fast       0.795 to 0.939 ns, 0.143 ns             0.320 to 0.342 ns (0.504 ns)    0.202 to 0.233, 0.030
=========  ======================================  ==============================  =====================

With the late derate on the latest register and the early one on the SRAMs the timer's skew of
``clk`` reads 1.525 ns at the slow corner and 0.681 ns at the fast corner, which is the SRAM branch's
planned lead, not a fault. Sign-off's port-register skew is 0.120 ns slow and 0.052 ns fast for
``clk`` (509 port registers), 0.011 and 0.004 ns for ``pclk``.

If margin were needed
---------------------

- The candidate write path decodes the skid buffer's tag, takes the word and selects the pin-row
  data of ten SRAMs in one cycle. A register stage between the skid buffer and the pin rows would
  take about 2 ns out of it, at one cycle of candidate latency that no engine waits for.
- The crossbar's write select (first word, corner, end state or mover stage, then the SRAM) could
  be registered per memory one cycle earlier, as the mover's own stages already are.
- The end-state words of a merge could be selected from the start-state register one cycle ahead.
- The hold paths are scan connections, so more hold margin costs only delay cells on them.
