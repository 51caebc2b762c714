Derivative A0 power by group
============================

The low-power grade must bring the workload's power from A0's 28.66 mW to 26.4 mW at the typical
corner (plan, Derivative low-power grade). Before any RTL or layout change we broke A0's figure
down by group, measured how often each register bank loads on the workload, compared A0's clock
tree with the speed grade's, and budgeted the 2.26 mW by group. Every change of the low-power
grade cites this record.

What was run
------------

All figures come from release 1.5's clean build of ``d04dcc9`` (sign-off 1.6d), read in place:

.. code-block:: text

   make -j2 lc-lp-power-record LP_POWER_FROM=<clean build of release 1.5> LP_POWER_THREADS=2
   make lc-lp-power-record-bad LP_POWER_FROM=<clean build of release 1.5>

The target reads the sign-off runs ``signoff-lc`` (A0) and ``signoff-lc-fast`` (the speed grade):
their per-instance power of the workload run at the typical corner (``power/instances.tsv``), the
activity of that run (``activity/activity.tcl``), the typical parasitics and the routed layout
that sign-off exported (``layout/final.odb`` and ``final.def``). The layout is the flow's
``final.def`` of ``flow_lc_a`` and ``flow_lc_fast_eco``. The flow's own ``final.odb`` has a newer
database schema than OpenROAD reads, so sign-off's export is used. Outputs go to
``build/lc_lp_power``, with the tables of this record in ``record.txt``.

- ``flow/power_groups.tcl`` reads one layout with the typical views and its parasitics, applies the
  activity file pin by pin with ``set_power_activity``, and traces the clock network from ``clk``
  and ``pclk`` through buffers and clock gates. Every cell reached is a tree buffer, a clock gate,
  an SRAM or a register (reached at its clock pin). Hold buffers are the cells that hold repair
  names ``hold*``, spare cells are ``spare_*``, and all other cells are logic. The session computes
  the power, then sets the D, SCD, SCE and Q pins of every register still and computes again. What
  is then left of a register's internal power is its clock-pin share.
- ``checks/load_rates.py`` wraps the bench in a module that traces the block, and the target runs
  the workload case (``+test=workload +case=workload``) on A0's RTL in Verilator. The bench passed,
  with ``ctu_cycles`` 3,708 and ``copy_fetch_cycles`` 2,066 as released. A bank loads in a cycle
  when any of its bits changes at that edge. Banks are the RTL registers behind the layout's flops,
  by array element and by whole array. For the planned gates the script also gives the share of
  edges at which the load enable is high (``read_flag_q``, ``write_q`` and ``enable_q`` of the
  crossbar, ``in_fire`` and ``out_free`` of the skid buffers).
- ``checks/power_breakdown.py`` sums sign-off's own per-instance power by group, so the groups add
  to sign-off's total exactly, and fails beyond 0.5%. It also fails when the session's registers
  differ from sign-off's by more than 0.5%, since their clock-pin split comes from the session. The
  bad input (``tests/cases/lp_power_registers_over.awk``) raises every register in A0's table by 1%,
  and the check fails on it as it should:

.. code-block:: text

   FAIL power breakdown: A0: the session's registers draw 16.097 mW, more than 0.5% from sign-off's 16.258 mW

The session reproduces sign-off's power of every register, tree buffer and clock gate, within
0.001 mW by group. Its total
is 28.552 mW for A0 (-0.38%) and 34.111 mW for the speed grade (-0.53%). The gap is 484 cells of A0
(648 of the speed grade) that get no dynamic power in the session: the SRAM read-data outputs and
the buffers behind them, 0.084 mW in sign-off's table (0.156 mW). The timer kept none of the activity
set on those pins (it reads back as 0 and unknown), and we did not find why. No figure below takes
those cells from the session.

Breakdown
---------

Workload run at the typical corner. The switching power of a net is booked to its driver, so the
clock tree's group holds the clock wires and the pin capacitance of every register clock pin, and a
clock gate's group holds its gated net. A register's data share is its total less its clock-pin
share.

=========================================  ========  ========  ===========  ========
Group                                      A0 (mW)   pJ/cycle  Speed (mW)   pJ/cycle
=========================================  ========  ========  ===========  ========
Clock tree buffers and clock wires         7.663     64.93     8.040        54.14
Clock gates and their gated nets           0.040     0.34      0.050        0.34
Register clock pins (internal)             16.262    137.80    20.372       137.19
Register data (internal, Q nets, leakage)  -0.165    -1.40     -0.195       -1.31
Logic                                      3.334     28.25     4.150        27.94
Hold buffers                               0.066     0.56      0.043        0.29
SRAMs                                      1.464     12.40     1.832        12.33
Spare cells                                0.000     0.00      0.000        0.00
Total                                      28.662    242.89    34.293       230.93
=========================================  ========  ========  ===========  ========

The cell counts are: tree 1,997 and 1,669, clock gates 19 and 19, registers 5,519 and 5,543,
hold buffers 997 and 508, SRAMs 12 (with the ports' macros), spare cells 494, logic 34,774 and
35,674.

Registers dominate. An ungated ``clk`` register's clock pin draws 5.07 uW in sign-off's model with
its data still, 43 fJ a cycle, against the 26 fJ the plan assumed. The clock-pin tables of
``sg13g2_sdfrbpq_1`` give about 21.5 fJ a cycle each, and the figure is what the timer gives when it
adds the unconditioned table to the conditioned one of the held state. The data share comes out
slightly negative because the timer weighs the conditions of the clock-pin tables with D and Q taken
as independent, so a register whose data moves is charged less at its clock pin than a held one.
We did not look further into the timer. It is the model that sign-off judges the 26.4 mW with, so
the budget below uses it, and a gated register saves more in this model than in the cell's
tables.

Load rates
----------

The workload run took 41,461 ``clk`` cycles. "Power" is the
bank's total from sign-off's table, "clock" its clock-pin share from the session, "load" the
share of cycles in which any bit changes, and "enable" the share of edges with the load enable
high, where it was measured (for an array, the mean of its elements). The 30 banks with the most
power:

========================================  =====  ========  ========  ======  ======
Bank                                      Flops  Power mW  Clock mW  Load    Enable
========================================  =====  ========  ========  ======  ======
``u_xbar.read_q[*]``                      640    2.702     3.244     0.4339  0.0568
``u_xbar.data_q[*]``                      608    2.534     3.081     0.5331  0.0533
``u_ref.u_queue.g_slot[*].data_q``        1024   0.818     0.171     0.2613
``u_ref_skid.out_data_q``                 129    0.748     0.654     0.4795  1.0000
``u_ref_skid.skid_data_q``                129    0.717     0.654     0.3458  0.3524
``u_ref.staging[*]``                      128    0.619     0.649     0.3463
``u_ref.stage_item[*]``                   75     0.434     0.380     0.4273
``u_cand_skid.out_data_q``                72     0.425     0.364     0.4256  1.0000
``u_cand_skid.skid_data_q``               72     0.395     0.365     0.4045  0.4045
``u_xbar.byte_enable_q[*]``               76     0.375     0.385     0.1135  0.0533
``u_xbar.g_start_word[*].state_word_q``   576    0.364     0.051     0.1563
``u_xbar.address_q[*]``                   66     0.310     0.334     0.7873  0.1101
``u_dec_skid.skid_data_q``                64     0.292     0.325     0.0003  0.0003
``u_dec_skid.out_data_q``                 64     0.292     0.324     0.0003  1.0000
``u_cost_skid.out_data_q``                62     0.271     0.314     0.0224  1.0000
``u_apb.held_status_q``                   54     0.271     0.274     0.0004
``u_cost_skid.skid_data_q``               62     0.270     0.314     0.0224  0.0224
``u_xbar.corner_q``                       64     0.260     0.324     0.0243
``u_ref.issue_item``                      26     0.148     0.132     0.3690
``u_xbar.stage_address_q[*]``             27     0.129     0.137     0.0857
``u_apb.snapshot_q``                      54     0.115     0.116     0.0004
``u_xbar.stage_byte_enable_q[*]``         24     0.108     0.122     0.0539
``u_walk.crossing_q``                     21     0.102     0.107     0.0011
``u_ref.section_first_beat[*]``           20     0.100     0.101     0.0083
``u_ref.section_last_beat[*]``            20     0.095     0.101     0.0167
``u_apb.active_lambda_q``                 16     0.082     0.081     0.0000
``u_ref.u_queue.sram_write_data``         128    0.079     0.000     0.0000
``u_apb.prdata_q``                        32     0.069     0.069     0.0002
``u_xbar.state_index_q[*]``               12     0.065     0.061     0.2079
``u_xbar.stage_corner_q[*]``              12     0.062     0.061     0.0200
========================================  =====  ========  ========  ======  ======

The crossbar's pin rows are the case the plan expected. A whole array changes in about half the
cycles, but each memory's row loads in 0.01% to 12% of them (``read_q[1]`` 0.0001, ``read_q[7]``
0.0844, ``data_q[7]`` 0.1152), so one gate per memory is the right grain. A row's load rate can be
lower than its enable share, because a load may write the value the row already holds. The head
queue's slots and the start words are already gated in A0 (0.171 and 0.051 mW at the clock pins).
Every element, with the enables, is in ``record.txt``.

Several banks outside the plan are clocked every cycle and almost never load:
``u_dec_skid.out_data_q`` (0.0003), ``u_cost_skid.out_data_q`` (0.0224), ``u_apb.held_status_q``
and ``snapshot_q`` (0.0004), ``u_xbar.corner_q`` (0.0243) and ``u_walk.crossing_q`` (0.0011), 1.5
mW at their clock pins together. An output register whose enable is ``out_free`` holds a word while the port is idle,
so a gate on it must keep that hold, which the bench does not see on this workload.

Clock trees
-----------

Energy a cycle at each grade's own clock (A0 8.474 ns, speed grade 6.734 ns). Wire length is from
the routed DEF, capacitance is the total of the nets in the typical parasitics.

====================  ========  ========  =========  =======  ==========  ========  =========  =======
Part                  A0 cells  pJ/cycle  Wire (um)  Wire fF  Fast cells  pJ/cycle  Wire (um)  Wire fF
====================  ========  ========  =========  =======  ==========  ========  =========  =======
Register tree         1949      61.00     162,182    20,569   1624        50.82     157,163    19,914
Offset delay buffers  4         0.19      37         5        3           0.15      41         4
SRAM branch           9         2.38      6,403      903      9           2.25      6,037      809
Gated nets            \-        \-        429        59       \-          \-        454        60
``pclk`` tree         35        1.35      3,098      365      33          0.93      3,338      387
====================  ========  ========  =========  =======  ==========  ========  =========  =======

Register tree buffers by role (a leaf drives registers) and drive, with their internal energy and
the switching energy of the nets they drive, in pJ a cycle:

=====  ======  ========  ========  =========  ==========  ========  =========
Role   Cell    A0 cells  Internal  Switching  Fast cells  Internal  Switching
=====  ======  ========  ========  =========  ==========  ========  =========
Leaf   buf_2   1358      14.33     17.61      1326        11.69     20.56
Leaf   buf_4   151       2.70      2.18       0           \-        \-
Leaf   buf_8   57        0.15      0.08       0           \-        \-
Upper  buf_2   133       2.52      5.50       66          0.71      1.57
Upper  buf_4   35        1.18      1.56       85          2.18      3.40
Upper  buf_8   172       3.47      4.03       110         2.10      3.69
Upper  buf_16  43        2.63      3.05       37          2.02      2.89
=====  ======  ========  ========  =========  ==========  ========  =========

By depth from ``clk`` A0's leaves stand at level 13, behind four offset delay buffers, and the
speed grade's at level 12, behind three. A0's DEF straight after the tree stage already names 176
drive-4 and 62 drive-8 leaf buffers (``clkbuf_leaf_*`` of both clocks), as its final DEF does, so
they are the tree builder's choice and not a later repair.

Cause. A0's tree builder chose its own leaf buffers and made 1,566 leaves, 208 of them drive 4 or
8, at 3.5 registers a leaf. The speed grade sets the leaf buffer to drive 2
(``clock_leaf_buffer``), and the builder made 1,326 leaves, all drive 2, at 4.2 registers a leaf.
Of the 10.2 pJ that A0's register tree spends more a cycle, 5.5 pJ is the leaves' internal energy
(240 more leaves than the speed grade's, and 208 of A0's at drive 4 or 8) and 5.4 pJ is the upper tree (2.8 pJ internal, 2.6 pJ
switching of the leaves' larger input capacitance), while the leaf nets switch 0.7 pJ less. The
wire is not the cause: 162 against 157 mm of clock wire and 20.6 against 19.9 pF. The SRAM branch
(2.38 against 2.25 pJ) and the offset delay buffers (0.19 against 0.15 pJ) differ by little, and
the ``pclk`` tree runs at 50 MHz in both. The plan's statement that both trees have drive-2
leaves does not hold for A0. Its figure of 54.5 against 65.3 pJ is the tree and the clock gates
together, and this record gives 54.48 against 65.27 pJ.

Budget
------

Each line is an estimate against A0's 28.662 mW, before any change.

==============================================  =====  =====================================================
Group and change                                mW     Basis
==============================================  =====  =====================================================
Register tree with drive-2 leaves               1.202  A0's 61.00 against the speed grade's 50.82 pJ a cycle
SRAM branch and offset delay buffers            0.021  2.57 against 2.40 pJ a cycle
Hold buffers at the limit                       0.031  A0's 997 draw 0.066 mW, the speed grade's 508 draw
                                                       0.034 mW at 118 MHz
Downsizing                                      0.060  1.8% of logic's 3.334 mW
10 gates on ``read_q``                          3.039  3.244 mW of clock pins, enable share 0.0568
10 gates on ``data_q`` and ``byte_enable_q``    3.253  3.466 mW of clock pins, enable share 0.0533
10 gates on ``address_q``                       0.279  0.334 mW of clock pins, enable share 0.1101
4 gates on ``skid_data_q``                      1.264  1.657 mW of clock pins, enable shares 0.0003 to 0.4045
Total                                           9.150  against the 2.26 mW needed
==============================================  =====  =====================================================

A gated bank keeps its clock-pin share in the cycles its enable is high, and each gate costs
about 2 uW (A0's 19 gates draw 0.040 mW). We used the enable share rather than the load rate, since
a gate opens whenever the enable is high. The estimate leaves out the tree's share: the gated
registers' clock pins leave the always-running leaf nets, which saves more. The 34 planned gates
free about 30,000 um2 (1,717 bits at 18.1 um2 for the hold multiplexer, less 34 gates at 31 um2),
enough for the mouth blockages.

The planned gates alone more than cover the 2.26 mW in sign-off's model, with ``read_q`` or
``data_q`` by themselves each above it. If the clock pin cost only the cell table's 21.5 fJ a
cycle, the gates would save about half as much, which still covers the target. The tree's 1.2 mW
follows from the leaf setting alone. Hold buffers and downsizing are worth under 0.1 mW together,
where the plan had about 0.3 mW for A0's hold buffers.

What was not run
----------------

- No low-power layout or netlist exists yet, so every saving above is an estimate from A0's and
  the speed grade's released layouts.
- The gate estimate is not checked by a power run with the gated banks' clock activity, and the
  enables were measured for the planned gates only.
- The session leaves the SRAM read-data cone without activity, as described above. That does not
  touch any group figure but makes its own total 0.4% to 0.5% low.
- The load-rate counter has no bad input of its own. It fails when a flop of the layout has no
  register in the trace or the trace has no clock.
