Hand-off views against the block
================================

Release 1.0 handed off a timing view for each corner in functional mode only. We added a scan shift
view at each corner for both revisions, measured the arrivals of ``scan_en`` and ``test_mode`` at
their loads, and compared every view with the block's own timing at its ports. The runs were made
on commit ``28ed2e4`` with these changes in the working tree, on the routed layouts that make had
built from it and found current (``build/flow/final.odb`` and ``build/flow_b/final.odb``; the
slow parasitics of both hash to ``34ed0b3a``). No layout stage ran.

Commands, in this order:

- ``make handoff`` before the change, and a copy of ``build/handoff/`` kept aside
- ``make handoff`` from empty ``build/handoff/a`` and ``build/handoff/b``: 18.6 s on 3 jobs
- ``make view-compare``, ``make view-compare-bad``, ``make sdc-pessimism`` and ``make mode-pin-arrivals``: 19.6 s together

Scan shift views
----------------

Each revision now has ``kosciuszko_slow.shift.lib``, ``_typ.shift.lib`` and ``_fast.shift.lib``
beside the functional views. They are written like the functional ones, one corner a session, from
the shift SDC without its driving cell line, and read the parasitics that the functional view of
their corner writes. Their library is named ``kosciuszko_shift_<corner>``.

The functional views came out byte for byte as before: all 16 files of each revision compare equal
with the copy taken before the change (``cmp``).

Of the 457 pins, 324 have different tables in the shift view than in the functional view of the
same corner. The reset pins change most, because ``test_mode`` takes them past the synchronizers to
every clear pin. At the slow corner the recovery requirement of ``rst_n`` against ``clk`` is
-1.254 ns in functional mode (the synchronizer's first stage) and +4.351 ns in scan shift (a skid
buffer register), and the views follow. The ``scan_in`` and ``scan_out`` arcs were already in the
functional views, since the timer checks the scan data input whatever ``scan_en`` holds. Their
tables agree with the shift views' within 0.17 ps at every corner.

Comparison with the block's own timing
--------------------------------------

``flow/port_timing.tcl`` times each layout with the corner's libraries and view parasitics and the
revision's own SDC of each mode, driving cells and reference registers included. For each input
port, clock and edge it takes the largest setup requirement (the data path from the pin to the
capturing register, plus the library's setup or recovery time, less the early clock path) and hold
requirement (the late clock path plus the hold or removal time, less the early data path). For each
output it takes the latest and earliest clock path plus data path to the pin. Both clock and data
paths count from the pins, so the delays of the SDC's driving cells are taken off. For the paths
bounded by ``set_max_delay -ignore_clock_latency`` (the resets) the clock path is read at the
register's clock pin.

``checks/view_compare.tcl`` reads the view and interpolates its tables, linearly on each axis, at
the values that the block's report used: the transition at the ``clk`` and ``pclk`` pins and at the
data pin, and for outputs the capacitance of the port's net with the SDC's load (20 or 40 fF plus
the wire, which the view gives as the pin's capacitance). Those values were:

======  ============  =============  ==============  =================
Corner  ``clk`` (ns)  ``pclk`` (ns)  Data pins (ns)  Output loads (pF)
======  ============  =============  ==============  =================
Slow    0.0615        0.0964         0.028 to 0.054  0.0212 to 0.0417
Typ     0.0399        0.0599         0.017 to 0.035  0.0210 to 0.0416
Fast    0.0271        0.0383         0.011 to 0.024  0.0209 to 0.0414
======  ============  =============  ==============  =================

The first comparison, of revision A's slow functional view, failed on every output:

.. code-block:: text

   A slow func: kosciuszko_slow.lib against a_slow.func.tsv, 1771 port times, tolerance 10 ps
     APB        clock to output     +76.1  pslverr          min    rise  pclk     1.4075    1.4836  0.0964  0.0214 over
     candidate  clock to output    -135.0  cand_ready       max    rise  clk      2.8538    2.7188  0.0615  0.0211 over
     decision   clock to output    +148.3  dec_valid        min    rise  clk      2.8066    2.9550  0.0615  0.0411 over
     scan       clock to output    +162.6  scan_out[3]      min    rise  clk      3.0768    3.2393  0.0615  0.0214 over

The maximum arcs were 5% below the block's latest times and the minimum arcs 5% above its earliest,
and the two tables of each output were nearly equal. The writer puts the nominal delay into the
clock-to-output arcs and leaves the on-chip variation to the chip's timer, which derates a cell's
arcs as the SDC's ``set_timing_derate -cell_delay`` says. The setup and hold arcs, which are checks
that a timer does not derate, already hold the derated paths, and they agreed within 3 ps. We kept
the view as it is, since derates written into it would be applied twice at the top. The comparison
applies the SDC's own cell derates (1.05 late, 0.95 early) to the clock-to-output arcs, and the
integration notes tell the chip to derate the block's arcs like its own cells. With that, every
stepping, corner and mode passed:

.. code-block:: text

   PASS a slow func: 887 arcs within 10 ps
   PASS a slow shift: 887 arcs within 10 ps
   ...
   PASS b fast shift: 887 arcs within 10 ps

Largest difference of the view from the block for each group, setup and hold arcs / clock-to-output
arcs, in ps (view less block; the resets have only recovery arcs):

========  ======  =====  ===========  ===========  =============  ===========  ===========  ======  ===========
Revision  Corner  Mode   Candidate    Cost         Reference set  Decision     APB          Resets  Scan
========  ======  =====  ===========  ===========  =============  ===========  ===========  ======  ===========
A         slow    func   +0.6 / +1.4  +0.7 / +1.6  +0.5 / -1.7    +0.6 / +3.3  +2.6 / +3.3  -1.7    +2.1 / +3.1
A         slow    shift  +0.6 / +1.4  +0.7 / +1.5  +0.5 / -1.7    +0.6 / +3.3  +2.6 / +3.3  -1.7    +2.1 / +3.1
A         typ     func   +1.0 / +0.9  +0.6 / +0.9  +0.4 / +1.2    +0.6 / +2.3  +3.8 / +2.1  -1.1    +1.4 / +2.0
A         typ     shift  +1.0 / +0.9  +0.6 / +0.9  +0.4 / +1.2    +0.6 / +2.3  +3.8 / +2.1  -1.1    +1.4 / +2.0
A         fast    func   +0.7 / +0.8  +0.4 / +1.0  +0.3 / +1.1    +0.4 / +1.5  +3.5 / +1.5  -0.6    +0.8 / +1.4
A         fast    shift  +0.7 / +0.8  +0.4 / +1.0  +0.3 / +1.1    +0.4 / +1.5  +3.5 / +1.5  -0.6    +0.8 / +1.4
B         slow    func   +0.7 / +1.4  +0.7 / +1.6  +0.5 / -1.7    +0.7 / +3.4  +2.2 / +3.6  -1.7    +2.1 / +3.5
B         slow    shift  +0.7 / +1.4  +0.7 / +1.6  +0.5 / -1.7    +0.7 / +3.4  +2.2 / +3.6  -1.7    +2.1 / +3.5
B         typ     func   +0.7 / +1.0  +0.7 / +1.0  +0.5 / +1.3    +0.6 / +2.4  +2.3 / +2.5  -1.5    +1.9 / +2.3
B         typ     shift  +0.7 / +1.0  +0.7 / +1.0  +0.5 / +1.3    +0.6 / +2.4  +2.3 / +2.5  -1.5    +1.9 / +2.3
B         fast    func   +0.5 / +0.9  +0.5 / +1.1  +0.3 / +1.2    +0.5 / +1.6  +2.2 / +1.7  -0.9    +1.2 / +1.7
B         fast    shift  +0.5 / +0.9  +0.5 / +1.1  +0.3 / +1.2    +0.5 / +1.6  +2.2 / +1.7  -1.0    +1.2 / +1.7
========  ======  =====  ===========  ===========  =============  ===========  ===========  ======  ===========

The remaining differences come from reading the tables linearly between their index points (0.0186
and 0.0966 ns of transition, and 0.0011 to 0.039 pF of load), where the block's values fall.
Revision B's views have other index points than A's, because its transition limit is 0.75 ns, and
so read slightly differently on the same layout. The worst lines of one log:

.. code-block:: text

   b fast func: kosciuszko_fast.lib against kosciuszko_fast.func.ports.tsv, 1771 port times, tolerance 10 ps
     clock-to-output arcs of the view derated by 1.05 (maximum) and 0.95 (minimum), as in kosciuszko_b.func.sdc
     group      arcs            diff (ps)  port             check  edge  clock     block      view clk slew slew/load
     APB        setup/hold           +2.2  paddr[9]         setup  rise  pclk     0.9842    0.9864  0.0383  0.0141
     APB        clock to output      +1.7  pslverr          max    fall  pclk     0.5865    0.5883  0.0383  0.0211

Every compared port path has an arc in the view, and every arc of the view has its path in the
block (887 of each, 1,771 rows of the report with rise and fall). ``scan_en`` and ``test_mode`` have
no arcs in either, and neither do the unread inputs.

The bad input is revision A's slow functional view with ``cand_valid``'s setup arcs moved by 50 ps
and ``dec_ready``'s hold arc taken out (``tests/cases/view_altered.awk``). The check failed on it for
both, as ``make view-compare-bad`` requires:

.. code-block:: text

     candidate  setup/hold          +49.9  cand_valid       setup  fall  clk      0.4967    0.5466  0.0615  0.0283 over
   FAIL no arc in the view: dec_ready hold rise clk
   FAIL no arc in the view: dec_ready hold fall clk
   FAIL altered view: the view differs from the block's own port timing

Hand-off SDCs
-------------

``make sdc-pessimism`` times each layout a second time with the stand-alone SDC of each corner and
mode, and compares each port path's worst slack with that under the block's own SDC. The inputs
lose nothing (no path more than 0.1 ps either way, which is the rounding of the written delays),
because the block's own timing gives no credit on input paths that start at the reference register.
Every output loses exactly the clock reconvergence credit that the block's own report shows for its
register and the reference register, for setup and hold alike. Largest loss, in ps, the same in
both revisions and both modes:

======  ============================  ==============  =======================
Corner  Candidate, cost, decision,    Reference set   APB outputs
        scan outputs
======  ============================  ==============  =======================
Slow    59.4                          102.7           51.7
Typ     37.8                          49.2            13.6
Fast    25.5                          33.2            8.7
======  ============================  ==============  =======================

The integration notes said up to 35 ps on the APB outputs at the slow corner, which this replaces.
A stand-alone SDC could carry each output's own credit in a delay of its own, since every output
comes straight from one register, but that credit is the block's tree shared with a register of the
block, which the chip's registers do not share. We kept the pessimism and describe it.

Mode pins
---------

``flow/mode_pin_arrivals.tcl`` lifts the case analysis, gives ``scan_en`` and ``test_mode`` an
arrival of 0 ns, and walks each tree through buffers and inverters to its leaves. It reports the
earliest and latest arrival at them from the pin, with the SDC's driving cell and derates: 10,097
flop scan enables and 14 clock gate test enables behind ``scan_en``, and 3 reset muxes behind
``test_mode``. Both revisions give the same figures, which the integration notes list.

.. code-block:: text

   scan_en    sg13g2_sdfrbpq_1/SCE        10078    0.990    2.574
   scan_en    sg13g2_slgcp_1/SCE             14    1.109    2.708
   test_mode  sg13g2_mux2_1/S                 2    0.114    0.269
   scan_en    pin (rise, driving cell)             0.109    0.121  transition 0.177 ns

Corners kept apart
------------------

Each view is written in a timer session that loads only its own corner's libraries and parasitics
(``flow/timing_view.tcl``), because with several corners loaded a fast view takes the slow corner's
clock-to-output times and hides hold misses at the chip. In the clean build of release 1.1 (commit
``55f2105``, ``make handoff`` after ``make signoff``) the clock-to-output table of ``dec_valid``
(maximum, rising, at its first index point) starts at 2.737 ns in the slow view, 1.714 ns in the
typical view and 1.142 ns in the fast view of revision A, so each view holds its own corner's
delays. ``make view-compare`` in that build passed all twelve views (887 arcs each within 10 ps)
with the largest differences of the table above, and its bad input failed as required.

Not checked
-----------

- The views were compared with the timer that wrote them. The comparison shows what the writer
  keeps and leaves out of the block's timing, not the timer itself, and no chip has read the views.
- The clock tree path, pulse width and minimum period arcs of the views, and the transition tables
  of their outputs, were not compared.
- The mode pin arrivals are the timer's on the extracted layout. No simulation of a change of
  ``scan_en`` between shift and capture was run.
