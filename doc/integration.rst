Kosciuszko-MD integration notes
===============================

Kosciuszko-MD is one flat hard block in IHP SG13G2. It holds ten single-port SRAMs in a column against its east edge and the logic to the west of them. It runs on two asynchronous clocks, ``clk`` at 118 MHz and ``pclk`` at 50 MHz, and is supplied from a single rail pair, VDD and VSS. What the block does at its ports is specified in the interface document, and the floorplan is derived in the design plan (Floorplan).

The figures below come from the routed layout of commit ``769fa33``, built with ``make final`` and ``make handoff``. They change with every layout, so the files in ``build/handoff/`` are the reference and these notes summarize them.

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
     - 1666.56, 1825.74
   * - Core
     - 10.08, 11.34
     - 1656.48, 1814.40

The core is 1646.40 x 1803.06 um (aspect 1.095). The floorplan was sized at 56% utilization from the cell area after scan (1,028,297 um2) and the SRAM area (633,735 um2), and the routed block fills 61% of the core.

Layers
------

- Metal1 to Metal5 belong to the block and are closed over the whole outline in the abstract.
- TopMetal1 carries the block's supply straps, which are its supply pins. It has no signal wires.
- TopMetal2 is free for the chip over the whole block.
- Signal pins are on Metal3 on the west and east edges (0.72 x 0.20 um) and on Metal4 on the north and south edges (0.20 x 0.72 um). Each pin touches the die edge.

Pins
----

``build/handoff/kosciuszko.pins`` lists every signal pin with its side, layer and centre (x, y in um), in order along each side. West and east pins run from south to north, north and south pins from west to east. It is written from the routed DEF at every ``make handoff``. Buses run in bit order, lowest bit first.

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
     - x = 13.44 to 863.52
     - ``ref_valid``, ``ref_ready``, ``ref_data[127:0]``, ``ref_last``
   * - East
     - Metal3
     - 66
     - y = 13.86 to 355.32
     - ``dec_valid``, ``dec_ready``, ``dec_data[63:0]``
   * - South
     - Metal4
     - 121
     - x = 593.28 to 1073.28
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
     - 1.766 to 2.024 (mean 1.881)
     - 0.715 to 0.739
     - 0.466 to 0.536
   * - Fast corner
     - 0.740 to 0.840 (mean 0.786)
     - 0.292 to 0.309
     - 0.193 to 0.218

Port budgets
------------

Every port delay in the SDC counts from the clock edge at the block's own registers, not from its clock pin. The SDC takes as reference the register nearest to the mean arrival of the tree (the ``at_mean_arrival`` procedure of the sign-off command, which both SDCs source from ``/opt/signoff/sdc.tcl``, so the chip team needs that file or the same procedure to read them). The minimum delay of every budget is 0 ns, so hold is met at the block for data that changes no earlier than that edge.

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

An input budget is the time that the chip may take after the edge, from its launching register to the pin. An output budget is the time that the chip keeps for the path from the pin to its capturing register. Clock uncertainty is 0.25 ns for setup and 0.04 ns for hold. The block is constrained with an ``sg13g2_buf_4`` driving every input and a transition limit of 1.0 ns. In scan shift every port has 10 ns of the 40 ns period, in and out.

Unread inputs have no arcs in the views: ``cost_data[63:62]`` (reserved), ``paddr[1:0]`` (byte address) and ``pwdata[31:27]`` (no register field).

SRAM clock branch
-----------------

The SRAMs are driven by a branch of their own from the ``clk`` pin and are clocked ahead of the registers. That keeps hold at their data and mask inputs and gives their read data more of the cycle. At the slow corner the SRAM clock pins lead the register mean by 1.142 ns, and by 0.477 ns at the fast corner. The timing views show this as a minimum clock tree path well below the maximum (0.620 against 1.929 ns at the slow corner, at a sharp input edge).

The port budgets hold only while the chip's registers on these interfaces are clocked at the same time as the block's registers. The chip's tree must therefore balance the ``clk`` pin to the block's register latency (the maximum clock tree path of the views, or the mean above), never to the SRAM branch. Any skew between the chip's registers and the block's registers is taken from the budgets. A chip clock that arrives early reduces hold at the block's inputs, whose budget has no margin beyond the 0 ns minimum delay (the block's own worst hold slack is 0.046 ns at the fast corner). One that arrives late reduces setup.

Power grid
----------

The block is one power domain on VDD and VSS (1.2 V nominal). The SRAM array supply joins VDD inside the block.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layer
     - Grid
   * - TopMetal1
     - 22 vertical straps a net, 2.2 um wide, 75.6 um apart within a net, VSS and VDD alternating every 37.8 um. The first VSS strap is centred at x = 23.68 um, the first VDD strap at 61.48 um. They run the height of the core (y = 11 to 1815 um) and are the block's pins VDD and VSS.
   * - Metal5
     - Straps 2.0 um wide over the SRAMs only, a VDD and a VSS strap every 36 um, joined to the SRAMs' Metal4 supply pins and to TopMetal1
   * - Metal1
     - Cell rails, 0.44 um, joined to TopMetal1 where they cross

The chip feeds the block from TopMetal2 by vias onto the TopMetal1 straps. Static IR drop inside the block was judged against feed points derived from an assumed chip grid, which the chip team must confirm:

- The chip's TopMetal2 straps run horizontally over the block.
- A VDD strap lies at every 200 um from y = 100 um above the die's lower edge (y = 100, 300, and so on to 1700 um), and a VSS strap 100 um above each of them (y = 200 to 1800 um).
- The block is fed at every point where a TopMetal2 strap crosses a TopMetal1 strap of the same net, taken as a point at the centre of the TopMetal1 strap. That gives 9 rows of 22 points, 198 points a net.

``flow/power_sources.tcl`` writes these points from the routed layout (``make power-sources``), and the sign-off configuration (``[power]``) lists them. A different chip pitch or direction changes the feed points and the drop. The specification allows 3% static drop a rail, and the chip's own drop down to these points adds to the block's.

Scan
----

The block has 17 scan chains with one clock domain each. Chains 0 to 15 are clocked by ``clk`` and hold 794 to 796 flops each. Chain 16 is clocked by ``pclk`` and holds 164 flops. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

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

``test_mode`` takes both resets past their synchronizers straight to the clear pins, so the resets must be held high during shift. Clock gates are forced open by ``scan_en``. Inside the block ``scan_en`` drives a buffer tree of 1,843 buffers.

Hand-off views
--------------

``make handoff`` builds the views from the routed layout in ``build/flow/`` into ``build/handoff/``, and runs the flow first if the layout is out of date. Once the layout exists it takes well under a minute.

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
   * - ``kosciuszko_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics, extracted with the kit's nominal rules and the capacitance scaled by 1.12 (slow), 1.00 (typical) and 0.88 (fast)
   * - ``kosciuszko.v``
     - The routed netlist
   * - ``kosciuszko.func.sdc``, ``kosciuszko.shift.sdc``
     - The block's constraints in each mode, as used for its sign-off
   * - ``kosciuszko.pins``
     - Pin order, side, layer and position

Each timing view is written in a session of its own with one corner loaded, because with several corners the fast view takes the slow clock-to-output times. The views are written from a copy of the functional SDC without its ``set_driving_cell`` line, which make generates from the committed SDC, so that the chip's own drivers are not counted twice. The functional SDC holds ``scan_en`` and ``test_mode`` at 0, and the views have no arcs on those two pins.

Not run
-------

- No chip has read these views yet. The abstract, the timing views and the pin file have not been placed, routed or timed in a top, and no flat timing across the boundary has been run.
- Sign-off times the slow and fast corners only. The typical view and its parasitics are estimates.
- There is no timing view for scan shift. The chip times shift from ``kosciuszko.shift.sdc`` and the netlist and parasitics, or not at all.
- Static IR drop rests on the assumed chip grid above. The chip's own drop and the real feed points are not known.
- The timing views leave out the SDC's bounds between ``clk`` and ``pclk``, because no port path crosses between the clocks.
