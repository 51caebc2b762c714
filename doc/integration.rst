Kosciuszko-MD integration notes
===============================

Kosciuszko-MD is one flat hard block in IHP SG13G2. It holds ten single-port SRAMs in a column against its east edge and the logic to the west of them. It runs on two asynchronous clocks, ``clk`` at 118 MHz and ``pclk`` at 50 MHz, and is supplied from a single rail pair, VDD and VSS. What the block does at its ports is specified in the interface document, and the floorplan is derived in the design plan (Floorplan).

Three revisions are handed off. Revision A is the signed-off layout. Revision B is a timing ECO on a copy of it, for 60 ps of hold uncertainty and a 0.75 ns transition limit, and keeps its outline, pins, clock tree, registers, SRAMs and power grid (Revisions below). Revision C is a functional ECO on revision B that fixes an erratum of the west port of A and B, and changes nothing else that the chip sees but that port's order and a few of its arcs (Stepping C below). All are handed off in the same form, in ``build/handoff/a/``, ``build/handoff/b/`` and ``build/handoff/c/``.

The figures below come from the clean build of commit ``e06ede4`` (``make signoff`` and ``make handoff`` in a fresh clone). The scan shift views, the arrivals of ``scan_en`` and ``test_mode`` and the comparison of the views with the block's own timing were added after it. Their figures come from the hand-off run of commit ``28ed2e4``, whose design, constraints and flow are those of ``e06ede4``, on layouts that make rebuilt from it (run record Hand-off views against the block). The clean build of release 1.1 (commit ``55f2105``), whose layouts are those of release 1.0, gave the same largest differences between views and block for every revision, corner and mode, and the same mode pin arrivals and largest SDC pessimism at every corner. The figures change with every layout, so the files in ``build/handoff/`` are the reference and these notes summarize them.

Release 1.8 laid out every level again from the mended RTL, on the same outlines, pin sides and pin orders, except that the speed grade's core grew by one more site. The sections below keep the figures of the releases they name. The hand-off checks of release 1.8 give the current views' figures, and its notes list where they moved (Releases, release 1.8).

Outline
-------

The block is a rectangle with its origin at the lower left corner of the die. The core is 10 um inside the die on every side, rounded to whole sites and rows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Box
     - Lower left (um)
     - Upper right (um)
   * - Die
     - 0, 0
     - 1487.52, 1825.74
   * - Core
     - 10.08, 11.34
     - 1477.44, 1814.40

The core is 1467.36 x 1803.06 um (aspect 1.229), and the die 2.716 mm2. The floorplan was sized at 56% utilization from the cell area after scan (847,526 um2) and the SRAM area (633,735 um2), and the routed block fills 61% of the core.

Layers
------

- Metal1 to Metal5 belong to the block and are closed over the whole outline in the abstract.
- TopMetal1 carries the block's supply straps, which are its supply pins. It has no signal wires.
- TopMetal2 is free for the chip over the whole block.
- Signal pins are on Metal3 on the west and east edges (0.72 x 0.20 um) and on Metal4 on the north and south edges (0.20 x 0.72 um). Each pin touches the die edge.

Pins
----

``kosciuszko.pins`` in each stepping's folder lists every signal pin with its side, layer and centre (x, y in um), in order along each side. West and east pins run from south to north, north and south pins from west to east. It is written from the routed DEF at every ``make handoff``. Buses run in bit order, lowest bit first.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 22 50

   * - Side
     - Layer
     - Pins
     - Span (um)
     - Order
   * - West
     - Metal3
     - 139
     - y = 17.64 to 1808.10
     - ``cand_valid``, ``cand_ready``, ``cand_data[63:0]``, ``cand_word[5:0]``, ``cand_last``, ``cost_valid``, ``cost_ready``, ``cost_data[63:0]``
   * - North
     - Metal4
     - 131
     - x = 12.48 to 685.44
     - ``ref_valid``, ``ref_ready``, ``ref_data[127:0]``, ``ref_last``
   * - East
     - Metal3
     - 66
     - y = 13.86 to 355.32
     - ``dec_valid``, ``dec_ready``, ``dec_data[63:0]``
   * - South
     - Metal4
     - 121
     - x = 504.00 to 984.00
     - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``

The north pins stop west of the SRAM column and the east pins stay below it, since the column takes the north-east part of the block. The south pins sit in a group of about 480 um around the middle of the south edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Port
     - Period
     - Use
   * - ``clk``
     - 8.474 ns
     - Core clock, everything but the APB registers
   * - ``pclk``
     - 20 ns
     - APB registers and their side of the crossings, asynchronous to ``clk``
   * - ``rst_n``
     - 
     - Core reset, active low
   * - ``presetn``
     - 
     - APB reset, active low

Both resets are asserted asynchronously and released through a synchronizer in the block. Each must be held low for at least 80 ns (four ``pclk`` periods), with both clocks running. The block bounds the wire from each reset pin to its clear pins within 8 ns. The timing views carry setup arcs from ``rst_n`` and ``presetn`` to the clocks. They are the recovery checks of the synchronizers, whose release is synchronized inside the block, so the chip needs to meet only the 80 ns length.

The clock tree inside the block is built to the registers. We measured these arrivals on the extracted layout with 5% on-chip variation, from the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Arrival from the pin (ns)
     - ``clk`` registers
     - ``clk`` SRAMs
     - ``pclk`` registers
   * - Slow corner
     - 1.854 to 2.116 (mean 1.969)
     - 0.733 to 0.765
     - 0.480 to 0.550
   * - Fast corner
     - 0.795 to 0.939 (mean 0.846)
     - 0.320 to 0.342
     - 0.202 to 0.233

Port budgets
------------

Every port delay in the SDC counts from the clock edge at the block's own registers, not from its clock pin. The block's own constraints take as reference the register nearest to the mean arrival of the tree, which a procedure of the sign-off command finds on the layout. The SDCs that are handed off need no such procedure: they are written for each corner, with that register's arrival added to every input delay and taken from every output delay as a plain number. A comment above each group of delays names the register and gives its early and late arrival. The minimum delay of every budget is 0 ns, so hold is met at the block for data that changes no earlier than that edge.

.. list-table::
   :header-rows: 1
   :widths: 14 38 10 14 12 12

   * - Side
     - Ports
     - Clock
     - Direction
     - Max delay (ns)
     - Load (fF)
   * - West
     - ``cand_valid``, ``cand_data``, ``cand_word``, ``cand_last``, ``cost_valid``, ``cost_data``
     - ``clk``
     - in
     - 3.8
     - 
   * - West
     - ``cand_ready``, ``cost_ready``
     - ``clk``
     - out
     - 3.8
     - 20
   * - North
     - ``ref_ready``
     - ``clk``
     - in
     - 4.2
     - 
   * - North
     - ``ref_valid``, ``ref_data``, ``ref_last``
     - ``clk``
     - out
     - 4.2
     - 20
   * - East
     - ``dec_ready``
     - ``clk``
     - in
     - 4.6
     - 
   * - East
     - ``dec_valid``, ``dec_data``
     - ``clk``
     - out
     - 4.6
     - 40
   * - South
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - in
     - 8.0
     - 
   * - South
     - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - out
     - 8.0
     - 20
   * - South
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - in, out
     - 4.2
     - 20
   * - South
     - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - in, out
     - 4.2
     - 20

An input budget is the time that the chip may take after the edge, from its launching register to the pin. An output budget is the time that the chip keeps for the path from the pin to its capturing register. Clock uncertainty is 0.25 ns for setup and 0.04 ns for hold (0.06 ns in stepping B). The block is constrained with an ``sg13g2_buf_4`` driving every input and a transition limit of 1.0 ns (0.75 ns in stepping B). In scan shift every port has 10 ns of the 40 ns period, in and out.

Unread inputs have no arcs in the views: ``cost_data[63:62]`` (reserved), ``paddr[1:0]`` (byte address) and ``pwdata[31:27]`` (no register field).

SRAM clock branch
-----------------

The SRAMs are driven by a branch of their own from the ``clk`` pin and are clocked ahead of the registers. That keeps hold at their data and mask inputs and gives their read data more of the cycle. At the slow corner the SRAM clock pins lead the register mean by 1.204 ns, and by 0.504 ns at the fast corner. The timing views show this as a minimum clock tree path well below the maximum (0.668 against 2.049 ns at the slow corner, at a sharp input edge).

The port budgets hold only while the chip's registers on these interfaces are clocked at the same time as the block's registers. The chip's tree must therefore balance the ``clk`` pin to the block's register latency (the maximum clock tree path of the views, or the mean above), never to the SRAM branch. Any skew between the chip's registers and the block's registers is taken from the budgets. A chip clock that arrives early reduces hold at the block's inputs, whose budget has no margin beyond the 0 ns minimum delay (the block's own worst hold slack is 0.092 ns at the fast corner in revision A). One that arrives late reduces setup.

Power grid
----------

The block is one power domain on VDD and VSS (1.2 V nominal). The SRAM array supply joins VDD inside the block.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layer
     - Grid
   * - TopMetal1
     - Vertical straps 2.2 um wide, 75.6 um apart within a net, VSS and VDD alternating every 37.8 um: 20 VSS straps from x = 23.68 um and 19 VDD straps from x = 61.48 um, centres. They run the height of the core (y = 11 to 1815 um) and are the block's pins VDD and VSS.
   * - Metal5
     - Straps 2.0 um wide over the SRAMs only, a VDD and a VSS strap every 36 um, joined to the SRAMs' Metal4 supply pins and to TopMetal1
   * - Metal1
     - Cell rails, 0.44 um, joined to TopMetal1 where they cross

The chip feeds the block from TopMetal2 by vias onto the TopMetal1 straps. Static IR drop inside the block was judged against feed points derived from an assumed chip grid, which the chip team must confirm:

- The chip's TopMetal2 straps run horizontally over the block.
- A VDD strap lies at every 200 um from y = 100 um above the die's lower edge (y = 100, 300, and so on to 1700 um), and a VSS strap 100 um above each of them (y = 200 to 1800 um).
- The block is fed at every point where a TopMetal2 strap crosses a TopMetal1 strap of the same net, taken as a point at the centre of the TopMetal1 strap. That gives 9 rows of 19 points for VDD (171) and 9 rows of 20 for VSS (180).

``flow/power_sources.tcl`` writes these points from the routed layout (``make power-sources``), and the sign-off configuration (``[power]``) lists them. A different chip pitch or direction changes the feed points and the drop. The specification allows 3% static drop a rail, and the chip's own drop down to these points adds to the block's.

Scan
----

The block has 17 scan chains with one clock domain each. Chains 0 to 15 are clocked by ``clk`` and hold 620 to 622 flops each. Chain 16 is clocked by ``pclk`` and holds 166 flops. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` 8.474 ns, ``pclk`` 20 ns
   * - Scan shift
     - 1
     - 1
     - ``clk`` and ``pclk`` at 40 ns (25 MHz)

``test_mode`` takes both resets past their synchronizers straight to the clear pins, so the resets must be held high during shift. Clock gates are forced open by ``scan_en``. Inside the block ``scan_en`` drives a buffer tree of 2,076 buffers, cut by location so that no net of it exceeds 0.75 ns of transition.

Both modes hold ``scan_en`` and ``test_mode`` constant, so no timing view has arcs on them. For the change between shift and capture the chip needs their arrivals at their loads, which we measured from the pin on the routed layout with each corner's parasitics. ``scan_en`` reaches the scan enable of all 10,097 flops and the test enable of the 14 clock gates, and ``test_mode`` reaches the select of the 3 reset muxes. The pins were driven as the SDCs drive them (an ``sg13g2_buf_4``), and the arrivals include the 5% on-chip variation. Both revisions give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner (A and B)
     - ``scan_en`` at flops, earliest to latest (ns)
     - ``scan_en`` at clock gates (ns)
     - ``test_mode`` at reset muxes (ns)
     - Transition at the pins, ``scan_en``, ``test_mode`` (ns)
   * - Slow
     - 0.990 to 2.574
     - 1.109 to 2.708
     - 0.108 to 0.269
     - 0.177, 0.053
   * - Typical
     - 0.619 to 1.697
     - 0.699 to 1.655
     - 0.068 to 0.166
     - 0.105, 0.033
   * - Fast
     - 0.411 to 1.184
     - 0.472 to 1.060
     - 0.046 to 0.111
     - 0.067, 0.021

The transitions are those of a rising pin (falling: 0.147 and 0.044 ns at the slow corner). A change of ``scan_en`` at the pin thus reaches its last load up to 2.708 ns later, and that load still needs its setup before the ``clk`` edge arrives there (Clocks and resets above gives the clock's arrival). The earliest arrival, 0.411 ns at the fast corner, is the one that hold at the preceding edge depends on. ``make mode-pin-arrivals`` writes the figures for each corner into ``build/flow/views/`` and ``build/flow_b/views/``, with the pin of the earliest and latest arrival for each kind of load.

Hand-off views
--------------

``make handoff`` builds the views of both steppings from their routed layouts, stepping A's from ``build/flow/`` into ``build/handoff/a/`` and stepping B's from ``build/flow_b/`` into ``build/handoff/b/``, and runs the flow and the ECO first if a layout is out of date. Once the layouts exist it takes about 20 seconds (18.6 s with three jobs). Each folder holds the same files.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``kosciuszko.gds``
     - The merged layout, cells and SRAMs included
   * - ``kosciuszko.lef``
     - Abstract: signal pins with their antenna data, supply pins on TopMetal1, obstructions on Metal1 to Metal5
   * - ``kosciuszko_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing views in functional mode at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (SRAMs at -55 C, their fast characterization)
   * - ``kosciuszko_slow.shift.lib``, ``_typ.shift.lib``, ``_fast.shift.lib``
     - Timing views in scan shift at the same corners, library ``kosciuszko_shift_<corner>``
   * - ``kosciuszko_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics, extracted with the kit's nominal rules and the capacitance scaled by 1.12 (slow), 1.00 (typical) and 0.88 (fast)
   * - ``kosciuszko.v``
     - The routed netlist
   * - ``kosciuszko_slow.func.sdc``, ``kosciuszko_slow.shift.sdc`` and the same for ``typ`` and ``fast``
     - The stepping's constraints in each mode, as used for its sign-off, with the port delays written out for that corner. They source no other file.
   * - ``kosciuszko.pins``
     - Pin order, side, layer and position

Each mode has its own views and SDCs, and the chip uses them in pairs:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chip mode
     - Timing view
     - SDC
   * - Functional (``scan_en`` and ``test_mode`` at 0)
     - ``kosciuszko_<corner>.lib``
     - ``kosciuszko_<corner>.func.sdc``
   * - Scan shift (both at 1)
     - ``kosciuszko_<corner>.shift.lib``
     - ``kosciuszko_<corner>.shift.sdc``

The functional views serve functional mode, and the shift views serve scan shift. Both have ``scan_in`` and ``scan_out`` arcs, which agree within 0.2 ps, since the scan data input is timed whatever ``scan_en`` holds, and the other data arcs agree as closely. What differs is the resets. In shift ``test_mode`` takes ``rst_n`` and ``presetn`` to every clear pin, so their recovery arcs in the shift views are those of the registers (at the slow corner +4.351 ns against ``clk`` for ``rst_n``, against -1.254 ns at the synchronizer in functional mode).

Each timing view is written in a session of its own with one corner loaded, because with several corners the fast view takes the slow clock-to-output times. The views are written from a copy of their mode's SDC without its ``set_driving_cell`` line, which make generates from the committed SDC, so that the chip's own drivers are not counted twice. Both modes hold ``scan_en`` and ``test_mode`` constant, and no view has arcs on those two pins (Scan above gives their arrivals).

The clock-to-output arcs of the views are nominal delays, and the chip's timer must derate them as it derates its own cells (5% early and late, as in the block's SDCs). The setup, hold and recovery arcs already hold the block's derated paths, and a timer does not derate them again. With those derates every view agrees with the block's own timing at its ports within 4 ps. ``make view-compare`` holds each view to the block's own timing of the same layout, parasitics and mode at every port, with the transition and load that the block's report used, and fails on a difference over 10 ps or on an arc that only one of them has. Largest difference for each interface, in ps, the same in both modes:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Revision, corner
     - Candidate
     - Cost
     - Reference set
     - Decision
     - APB
     - Resets
     - Scan
   * - A slow
     - 1.4
     - 1.6
     - 1.7
     - 3.3
     - 3.3
     - 1.7
     - 3.1
   * - A typical
     - 1.0
     - 0.9
     - 1.2
     - 2.3
     - 3.8
     - 1.1
     - 2.0
   * - A fast
     - 0.8
     - 1.0
     - 1.1
     - 1.5
     - 3.5
     - 0.6
     - 1.4
   * - B slow
     - 1.4
     - 1.6
     - 1.7
     - 3.4
     - 3.6
     - 1.7
     - 3.5
   * - B typical
     - 1.0
     - 1.0
     - 1.3
     - 2.4
     - 2.5
     - 1.5
     - 2.3
   * - B fast
     - 0.9
     - 1.1
     - 1.2
     - 1.6
     - 2.2
     - 1.0
     - 1.7

The port delays of the hand-off SDCs come from the same layout and parasitics as the timing view of their corner. Timed with them, the block's input paths show exactly the slacks of its own constraints. Its output paths lose the credit for the clock path that the reference register shares with the port's register, which the block's own timing gives and a delay written as a number for the whole interface does not. We kept that pessimism, since the chip's registers share none of the block's tree. ``make sdc-pessimism`` measures it for every port, the same in both revisions and both modes:

.. list-table::
   :header-rows: 1
   :widths: 16 36 24 24

   * - Corner
     - ``clk`` outputs but ``ref_*`` (ps)
     - ``ref_valid``, ``ref_data``, ``ref_last`` (ps)
     - APB outputs (ps)
   * - Slow
     - up to 59.4
     - up to 102.7
     - up to 51.7
   * - Typical
     - up to 37.8
     - up to 49.2
     - up to 13.6
   * - Fast
     - up to 25.5
     - up to 33.2
     - up to 8.7

Revisions
---------

Both revisions come from the clean build of commit ``e06ede4``, in which sign-off passed for each. Revision B is revision A's routed layout after a timing ECO for the tighter hold uncertainty (60 ps) and transition limit (0.75 ns) of the long-life grade. The ECO may add and resize cells but keeps every cell of A in its place, and the outline, pins, pin order, clock tree, registers, SRAMs and power grid. On this layout it found nothing to repair, since A's flow already leaves those margins, so the two layouts are the same and only the limits they are signed off against differ. The chip can take either revision into the same slot. The ECO and its figures are in the run records (``runs/eco.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Revision A
     - Revision B
   * - Hold uncertainty, transition limit
     - 40 ps, 1.0 ns
     - 60 ps, 0.75 ns
   * - Setup slack, functional: slow, typical, fast (ns)
     - +0.883, +2.209, +2.714
     - +0.883, +2.209, +2.714
   * - Setup slack, scan shift at 40 ns: slow, typical, fast (ns)
     - +1.893 (the 8 ns bound from ``rst_n``), +4.244, +5.580
     - +1.893, +4.244, +5.580
   * - Hold slack, functional: slow, typical, fast (ns)
     - +0.282, +0.165, +0.092
     - +0.262, +0.145, +0.072
   * - Hold slack, scan shift: fast (ns)
     - +0.092
     - +0.072
   * - Worst transition on core nets, slow corner
     - 0.660 ns
     - 0.660 ns
   * - Static drop per rail, power (typical, workload)
     - 0.065%, 32.1 mW
     - 0.065%, 32.1 mW
   * - Outline, cell area
     - 1487.52 x 1825.74 um, 0.980 mm2 of cells
     - the same
   * - Instances changed by the ECO
     - 
     - 0 of 45,648 (limit 4%)
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

For both, the pin order is ``kosciuszko.pins`` (Pins above), and the supply pins are the TopMetal1 straps, fed from TopMetal2 at the 171 VDD and 180 VSS points that an assumed 200 um strap pitch gives (Power grid above).

Stepping C
----------

Revision C is revision B's routed layout with one AND gate added ahead of the ``cost_ready`` register, placed in a free site beside its inputs, and its three nets routed again. It fixes the erratum of revisions A and B at the west port (interface, Coding units and visit order). The ECO and its figures are in ``runs/feco.rst``.

What changes for the chip:

- ``cost_ready`` rises only on the edge after the transfer of the CU's ``cand_last`` word, and is never high in the same cycle as ``cand_ready``. Engines may offer the cost at any time, and it waits. No ``cand_valid`` may depend on ``cost_ready``, or the port deadlocks.
- A CU that sends no ``cand_last`` stops the core until ``rst_n``. ``STATUS.err_last`` always reads 0.
- Engines built for revisions A and B, which must offer the cost only after the last word, work unchanged on C with the same throughput.
- The timing views differ from revision B's in 52 or 53 of 2,779 arc tables. Three arcs move by more than 1 ps, all on paths that the new gate joins. Every other arc moves by 0.9 ps or less, the most on ``cost_data[60]``, whose cause we did not trace.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc, C less B (ps)
     - Slow
     - Typical
     - Fast
   * - ``cand_last`` setup (rise, fall)
     - +73.7, +39.2
     - +44.7, +23.7
     - +29.2, +14.2
   * - ``cand_valid`` hold (rise, fall)
     - -71.3, -30.7
     - -40.9, -17.0
     - -23.6, -10.2
   * - ``cost_valid`` hold (rise, fall)
     - -44.8, -9.6
     - -23.3, -16.9
     - -13.7, -9.8

The setup requirement of ``cand_last`` grows by the gate's delay, to 0.332 ns at the slow corner against an input budget of 3.8 ns, and the hold requirements of ``cand_valid`` and ``cost_valid`` shrink. ``make view-diff-c`` lists every arc that differs, for each corner and mode, and both modes give the same figures. These come from the hand-off views of the clean build of release 1.2 (commit ``dc96500``), and a trial build at commit ``1b54b16`` gave the same.

What stays as in revision B: the outline, pins and pin order (``make handoff-c-same`` finds the LEF and ``kosciuszko.pins`` equal to revision B's), the clock tree, registers, SRAMs, power grid and scan chains, the SDCs, which are revision B's, and the limits, which are stepping B's. The chip can take revision C into the slot of A or B.

The chip team must still check:

- the density rules of the kit's DRC deck on the merged layout, which sign-off did not run;
- the feed points against the chip's real TopMetal2 straps, and the static drop again if they differ;
- hold at the block's inputs against the chip's clock arrival at the ``clk`` pin, which must match the block's register latency (SRAM clock branch above).

Low-cost derivative
-------------------

The low-cost derivative (``kosciuszko_lc``) is stepping C's function on a layout of its own, with most of the reference-set buffer in two more SRAMs (plan, Low-cost derivative). Its ports, port order, rules, register map, clocks, resets, modes and SDCs are revision C's. The layout and its figures are in ``runs/lc_first_pass.rst``, and its views are in ``build/handoff/lc`` with the spare-cell list ``kosciuszko.spares.tsv``. The figures below come from the layout of ``runs/lc_first_pass.rst`` and the views that ``make handoff`` wrote from it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Derivative
     - Revision C
   * - Die
     - 1372.32 x 1753.92 um (2,406,939 um2)
     - 1487.52 x 1825.74 um (2,715,825 um2)
   * - West pins (139, Metal3)
     - y 17.6 to 1736.3 um
     - y 17.6 to 1808.1 um
   * - North pins (131, Metal4)
     - x 12.0 to 570.7 um
     - x 12.5 to 685.4 um
   * - East pins (66, Metal3)
     - y 11.8 to 85.3 um
     - y 13.9 to 355.3 um
   * - South pins (121, Metal4)
     - x 446.4 to 926.4 um
     - x 504.0 to 984.0 um
   * - Power, workload run, typical corner
     - 28.66 mW
     - 32.08 mW

- The outline is new, so the derivative does not fit revision C's slot. The pins keep their edges, layers and order, with the positions of ``kosciuszko.pins``. The east pins stand at about 1.1 um pitch in the 80 um band under the SRAM column.
- The grid is revision C's scheme on the new outline: TopMetal1 straps every 75.6 um, supply pins on TopMetal1, and TopMetal2 left to the chip. The feed points of its sign-off configuration assume chip straps of each net 200 um apart, as for the other revisions, and give a static drop of 0.131% on VDD and 0.071% on VSS.
- The spare cells are part of the netlist and the layout: 38 clusters of ten cells and their 114 tie cells, fixed, with their inputs tied and their outputs open. A metal-only fix reconnects them. They are on no scan chain and in no timing path.
- Every arc of the timing views differs from revision C's, because the layout is new. ``make view-compare`` holds each of the derivative's views to its own port timing within 10 ps, as for the other revisions, and ``make view-diff-lc`` lists the arcs against revision C's.

The largest changes from revision C, at the slow corner, from the block's own port timing of both layouts (times from the ``clk`` or ``pclk`` pin):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port, arc
     - Revision C
     - Derivative
     - Change
   * - ``dec_data[24]``, clock to output (rise)
     - 2.661 ns
     - 4.056 ns
     - +1.395 ns
   * - ``scan_out[1]``, clock to output (rise)
     - 3.068 ns
     - 4.236 ns
     - +1.168 ns
   * - ``pwdata[0]``, setup (rise)
     - 2.089 ns
     - 3.278 ns
     - +1.189 ns
   * - ``cand_ready``, clock to output (rise)
     - 2.854 ns
     - 3.528 ns
     - +0.674 ns
   * - ``ref_data[52]``, clock to output (rise)
     - 2.763 ns
     - 3.299 ns
     - +0.537 ns
   * - ``cost_data[20]``, hold (rise)
     - 0.795 ns
     - 1.563 ns
     - +0.768 ns
   * - ``ref_ready``, hold (rise)
     - 1.063 ns
     - 1.463 ns
     - +0.401 ns

Each stays within the port budgets of the specification, with at least 1.7 ns of setup slack at the slow corner on the east outputs (``dec_data[24]``) and 0.43 ns of hold slack at the west inputs (``cost_data[20]``, fall). The hold requirements of the west and north inputs grow by up to 0.77 ns, and the chip must meet them with its own clock arrival at ``clk``. At the fast corner the same arcs change by about a third as much.

Derivative stepping A1
----------------------

A1 (``kosciuszko_lc_a1``) is the derivative's first metal stepping. It reads ``ID`` 0x4B4D_0111, where the derivative as released (A0) reads 0x4B4D_0100 like revisions A, B and C (interface, Identification, with the erratum of the released parts). Nothing else changes at the ports or in the registers. Its views are in ``build/handoff/lc_a1``, the run record is ``runs/lc_a1_eco.rst``, and the figures below come from the clean build of release 1.4 and the views that ``make handoff`` wrote from it.

- Base layers, outline, pins and grid are A0's. A1 changes only metal and via masks, so A0's LEF, pin file and outline serve A1 unchanged. Its LEF and pin order are the same files, byte for byte, as A0's, and the SDCs of the slow and fast corners are too. Those of the typical corner differ by 0.1 ps in one clock arrival.
- The masks that change are Metal2, Metal3, Metal4, Via1, Via2 and Via3 (``kosciuszko.masks.tsv``, from a layer-by-layer comparison of A0's released GDS and A1's). Metal1 keeps its shapes, although 11 vias now land on it, and Metal5, TopMetal1 and every base layer are unchanged.
- Four spare cells near the read-data register are now in use (``spare_2_0``, ``spare_2_1``, ``spare_2_4``, ``spare_2_5``), and A1's spare-cell list holds the 376 spares and 114 ties that remain free.
- On the layouts of release 1.4 the timing views differed from A0's only on APB arcs, by at most 6.2 ps at the slow corner (``pwdata[0]`` setup), 3.5 ps at the typical and 1.9 ps at the fast one (``make view-diff-lc-a1``). On release 1.8's layouts, where the ECO taps the ID term after its buffer, the views differ on 593 of 2,779 arc tables at the slow corner, on APB, scan and decision ports, by up to 130 ps on APB setup arcs (``pwdata[6]``) and 48 ps on ``scan_out[3]``, and two ``prdata`` transition tables stand on other indices, which fails the check. The cause was not traced, and this stays open. ``make view-compare`` holds A1's views to its own port timing within 10 ps, as for the other revisions.
- Setup (+1.210 ns at the slow corner), hold (+0.085 ns at the fast corner), static IR drop (0.131% on VDD) and power (28.66 mW) are A0's.

Derivative speed grade
----------------------

The speed grade (``kosciuszko_lc_fast``) is the derivative at 148.5 MHz. Its ``clk`` runs at 6.734 ns from the chip's 148.5 MHz video clock, so the block needs no core PLL. ``pclk`` stays at 50 MHz and scan shift at 25 MHz. It reads ``ID`` 0x4B4D_0120 (interface, Identification), and its ports, register map, port rules, resets and modes are A1's, cycle for cycle. Its layout is new, from synthesis (plan, Derivative speed grade), and its figures are in ``runs/lc_fast_layout.rst``.

The speed grade is not a drop-in for A0 or A1. Its cells did not fit A0's core at 56%, so its core is 18.72 um (39 sites) wider, with A0's height. The outline below is the one that the area gate of the fast grade's first run fixed, read from its placed DEF.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Box
     - Speed grade
     - A0 and A1
   * - Die
     - 1391.04 x 1753.92 um (2,439,773 um2)
     - 1372.32 x 1753.92 um (2,406,939 um2)
   * - Core, lower left to upper right
     - 10.08, 11.34 to 1380.96, 1742.58 um
     - 10.08, 11.34 to 1362.24, 1742.58 um

- The pins are on the same sides and layers, and in the same order along each side, as A0's. They are spread over the edges of the wider outline, so their positions differ from A0's, and the chip must take them from the speed grade's own ``kosciuszko.pins``.
- The SRAM column stands against the east core edge as in A0, so it moves 18.72 um east with that edge, and the logic region west of it is 18.72 um wider.
- The grid is the derivative's scheme on the wider outline, with its feed points generated for it. TopMetal2 stays free for the chip.

Port budgets stay in nanoseconds at 148.5 MHz: 3.8 ns on the west side, 4.2 ns on the north, 4.6 ns on the east and 8 ns of 20 ns on APB, in and out, as in the table of Port budgets above. The chip keeps the same time on its side of every interface, and the block has 1.74 ns less on its own. Hold uncertainty is 60 ps and the transition limit 0.75 ns, as in stepping B. The crossings between the clocks and the reset inputs are bounded at 6.5 ns inside the block, and each reset must still be held low for at least 80 ns. The chip's tree must still balance the ``clk`` pin to the block's register latency and never to its SRAM branch (SRAM clock branch above). At the slow corner the block's own port timing (``build/flow_lc_fast_eco/views``, clean build of release 1.5) leaves +0.209 ns on the west inputs (``cand_valid``), +0.207 ns on the north input (``ref_ready``), +0.168 ns on the east input (``dec_ready``) and +0.529 ns on the outputs (``dec_data[12]``), where A0 at 118 MHz leaves 2.047, 1.773 and 1.221 ns on the same inputs. Every arc of the views differs from A0's (``make view-diff-lc-fast``). The largest differences are the APB setup arcs, up to 1.70 ns at the slow corner (``pwdata[0]``), 1.06 ns at the typical and 0.67 ns at the fast one, which stay inside the 8 ns budget of the 20 ns ``pclk``.

The workload's power is limited to A0's energy a cycle, 28.66 mW x 148.5/118 = 36.07 mW at the typical corner. Sign-off's workload run gives 34.29 mW at the typical corner (8.09 mW of it in the clock tree), 231 pJ a cycle against A0's 243 pJ (clean build of release 1.5).

The views are in ``build/handoff/lc_fast``, written by ``make handoff-lc-fast`` from the layout after the ECO stage (``build/flow_lc_fast_eco``). The folder holds the same files as the other levels' folders:

- ``kosciuszko.gds``, the merged layout, and ``kosciuszko.lef``, the abstract
- the timing views ``kosciuszko_<corner>.lib`` (functional) and ``kosciuszko_<corner>.shift.lib`` (scan shift) at the slow, typical and fast corners
- ``kosciuszko.v``, the routed netlist, and ``kosciuszko_<corner>.spef`` at each corner
- the SDCs ``kosciuszko_<corner>.func.sdc`` and ``kosciuszko_<corner>.shift.sdc``, the speed grade's constraints at 6.734 ns with the port delays written out for the corner
- ``kosciuszko.pins``, the pin order, and ``kosciuszko.spares.tsv``, the speed grade's own spare-cell list

``make view-compare`` holds the speed grade's views to its own port timing within 10 ps, as for the other revisions. ``make view-diff-lc-fast`` lists the arcs that differ from A0's and compares the sides and order of the abstract's pins with A0's.

Derivative low-power grade
--------------------------

The low-power grade (``kosciuszko_lc_lp``) is A1's function at 118 MHz with clock gates on the register banks that load in few cycles. It reads ``ID`` 0x4B4D_0130 (interface, Identification), and its ports, register map, port rules, resets, modes and clocks are A1's, cycle for cycle. Its layout is new, from synthesis (plan, Derivative low-power grade).

The grade is a drop-in for A0 and A1. Its die, core and pins are A0's: the same outline of 1372.32 x 1753.92 um, and every pin on the same side and layer, at the same position and in the same order. Its sign-off configuration holds ``ports``, ``pins``, ``pin_order`` and ``outline`` to A0's routed DEF, so the chip's floorplan takes it unchanged in A0's place. The grid is the derivative's scheme, with TopMetal2 free for the chip. The port budgets are A0's, at 118 MHz.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Workload run, typical corner
     - Power
     - Clock
     - Energy a cycle
   * - A0 and A1
     - 28.66 mW
     - 118 MHz
     - 243 pJ
   * - Speed grade
     - 34.29 mW
     - 148.5 MHz
     - 231 pJ
   * - Low-power grade
     - 19.63 mW
     - 118 MHz
     - 166 pJ
   * - Low-power grade's limit
     - 26.4 mW
     - 118 MHz
     - 224 pJ

The figures of A0 and the speed grade come from sign-off in the clean build of release 1.5, the low-power grade's from the clean build of release 1.6, and energy a cycle is the power times the period.

The grade adds 34 clock gates to A0's 19, on the crossbar's pin rows (read data, write data with byte enables, and address of each memory) and on the skid register of each port's skid buffer. Each is an ``sg13g2_slgcp_1`` with its test enable from ``scan_en``. During scan shift ``scan_en`` holds every gate open, so the chains shift as in A0, and the chip needs the arrival of ``scan_en`` at the gates as well as at the flops for the change between shift and capture (Scan above). The SRAM clock pins are not gated, and the chip's tree must still balance the ``clk`` pin to the block's register latency and never to its SRAM branch (SRAM clock branch above).

What the chip sees differently from A0:

- ``ID`` reads 0x4B4D_0130.
- Every arc of the timing views differs, because the layout is new. ``make handoff-lc-lp`` writes the views into ``build/handoff/lc_lp`` from the layout after the ECO stage (``build/flow_lc_lp_eco``). They are the same files as the other levels', with the grade's own spare-cell list. In the clean build of release 1.6, ``make view-diff-lc-lp`` found the largest change in ``ref_ready``'s setup, 1.14 ns longer than A0's at the slow corner, and ``make view-compare`` held all six views within 10 ps of the block's own port timing. Sign-off met every port budget.
- The scan chains are stitched by placement on the new layout, so the order of the flops along each chain differs from A0's.

Not run
-------

- No chip has read these views yet. The abstract, the timing views and the pin file have not been placed, routed or timed in a top, and no flat timing across the boundary has been run.
- Sign-off times the slow, typical and fast corners, and the kit's extraction rules are nominal, so the slow and fast parasitics are the nominal capacitance scaled by 1.12 and 0.88.
- The views were compared with the block's own timing in the timer that wrote them, so the comparison covers what the writer keeps and leaves out, not the timer. Their clock tree path, pulse width and minimum period arcs and their output transitions were not compared.
- No simulation of a change of ``scan_en`` between shift and capture was run. Its arrivals above are the timer's.
- Static IR drop rests on the assumed chip grid above. The chip's own drop and the real feed points are not known.
- The timing views leave out the SDC's bounds between ``clk`` and ``pclk``, because no port path crosses between the clocks.
