Kosciuszko-MD design plan
=========================

Kosciuszko-MD is the CU partition-decision neighbour stack of a single-channel 1080p60 HEVC encoder. For every 64x64 CTU it hands the RDO engines one reference set per CU, stores each CU's unsplit candidate, compares the four children's cost with their parent's, keeps the winner's border state and sends the final quadtree of the CTU to the entropy coder. The block is one flat level in IHP SG13G2 at 118 MHz (8.474 ns), with ten single-port SRAMs and about 32,000 cells after scan. What it does at its ports is specified in the interface document (``doc/interface.rst``). This plan gives the structure behind it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Function
   * - ``qt_walk``
     - Visits the nodes of a CTU in Z-order, classifies them (inside, crossing, outside), holds the quadrant path, the ping-pong select of each depth and the closing state, orders candidate writes, merges, fetches and the CTU write-back, takes configuration sets at CTU boundaries
   * - ``rd_compare``
     - ``J = D + lambda*R`` in two stages, the running split sum of each depth, the compare of a closing node, the decision word of the CTU, the depth-tag check
   * - ``merge_xbar``
     - The pin-row registers of all ten SRAMs (address, control, write data, byte enables, read data), the arbitration of each single port, the candidate write path, and the merge mover with its byte rotation and byte enables
   * - ``ref_assembler``
     - Computes availability, reads the neighbour words for a set, applies substitution, holds ``REF_SETS`` set buffers and streams them north
   * - ``line_buffer``
     - CTU-row addressing of ``u_lb_pix`` and ``u_lb_mode``, the corner save and the write-back of the CTU's bottom row and right column
   * - ``apb_regs``
     - Registers in the ``pclk`` domain and the crossings to and from ``clk``
   * - ``kosciuszko``
     - Skid buffers on every port, reset synchronizers, SRAM wrappers and clock gates

Copies and their roles
----------------------

Each depth has two copies of coding state, ``a`` and ``b``, each a 64x64 SRAM (``u_copy_dD_a``, ``u_copy_dD_b``). At depths 0 to 2 one copy is the *best* copy and receives the candidate words of the CU being evaluated at that depth. The other is the *split* copy and collects the merges of the CU's children. The select of the depth says which is which.

When a node closes, its winner is its best copy (unsplit won) or its split copy (split won or crossing). The loser becomes the best copy of the next CU at that depth, so the select flips exactly when unsplit wins. The winner becomes the next CU's split copy, which its children overwrite only after the winner's merge upward has ended. At depth 3 there is no split copy, and the two copies alternate with every CU.

A split copy holds a running front of its node, in the node's own word map:

- a child's bottom row (luma, chroma and mode records) goes to the bottom-row words at the child's column offset, and its right column to the right-column words at its row offset;
- the first child also writes its bottom-right luma, Cb and Cr samples (bytes 0, 1, 2) and its bottom-right mode record (bits 63:32) into word 49, because the fourth child needs them as its above-left corner after the second and third children have overwritten those borders.

After children 0 and 1 the front holds the row just above children 2 and 3, and the column just left of children 1 and 3. A set therefore always finds its neighbours in the split copies of the CU's ancestors or in the line buffer.

Copy word map
-------------

The word map is the candidate word map of the interface document (words 0 to 48) plus word 49. A CU of size 64, 32, 16 or 8 uses 49, 29, 19 or 17 words.

Line buffer map
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Words
     - Contents
   * - ``u_lb_pix`` 0-239
     - Luma row above the CTU row, 8 samples a word (picture column ``8w`` to ``8w + 7``)
   * - ``u_lb_pix`` 240-359, 360-479
     - Cb and Cr rows above, 8 chroma samples a word
   * - ``u_lb_pix`` 480-487, 488-491, 492-495
     - Left CTU column: luma, Cb, Cr, 8 rows a word
   * - ``u_lb_pix`` 496
     - Saved corner: luma, Cb and Cr samples in bytes 0, 1, 2
   * - ``u_lb_mode`` 0-239
     - Mode record of each 8x8 unit in the row above
   * - ``u_lb_mode`` 240-247
     - Mode records of the left CTU column
   * - ``u_lb_mode`` 248-265
     - Not used (the end state of the previous CTU is kept in the start-state register)
   * - ``u_lb_mode`` 266
     - Saved corner mode record

When the root closes, the line buffer first saves the samples and the mode record above the CTU's last column (row-above words of column ``64c + 63``) into words 496 and 266, because the next CTU needs them as its above-left corner. Then the root's winner is written back: its bottom row to the row-above words of the CTU's columns, and its right column to the left-column words.

Sources of a set
----------------

For a CU ``X`` of depth ``d`` and quadrant path ``q1 ... qd`` let ``A(k)`` be its ancestor at depth ``k``. Two ancestors matter:

- ``kL``, the deepest ``k < d`` with ``q(k+1)`` odd. ``X`` touches the left edge of child ``q(k+1)`` of ``A(kL)``, so its left column lies in the right-column front of ``A(kL)``'s split copy. Without such ``k`` the CU touches the CTU's left edge, and the left column comes from the line buffer (previous CTU).
- ``kA``, the deepest ``k < d`` with ``q(k+1) >= 2``. The row above lies in the bottom-row front of ``A(kA)``'s split copy, or, without such ``k``, in the line buffer's row above.

The corner sample comes from the right-column front of ``A(kL)`` when ``kL < kA``, from the bottom-row front of ``A(kA)`` when ``kA < kL``, and from word 49 of ``A(k)``'s split copy when ``kA = kL = k`` (then ``X`` is at the top-left of child 3). At the CTU's edges it comes from the line buffer (left column, row above, or word 496 at the CTU's own corner). Mode records follow their samples, the corner record included. Below-left and above-right units use the same front as the left column and the row above, and are read only when available.

Decisions and merges
--------------------

``rd_compare`` has three stages behind the skid buffer of the cost port, counted in edges after the accepting edge:

1. partial products of ``lambda*R`` and ``lambda*Rs``;
2. ``J``, and the split sum of the closing node (the children's final costs plus ``lambda*Rs``);
3. compare of the deepest closing node and the flip of its select.

Every further closing node takes one more edge. Costs are 44 bits wide, which holds a 64x64 split sum without overflow.

An 8x8 CU has no split of its own, so its candidate is already its winner. Unless it is its parent's last child that is not outside, its candidate words go straight into the parent's split copy at its quadrant, with the byte enables of its running-front position, and no merge follows its cost. A first child's bottom-right samples and record are gathered in a register as they pass and written to word 49 once. Only the last 8x8 child of a node is written to a depth-3 copy, because its words must wait for the compare of the node it closes.

A depth-3 cost closes a chain of nodes: its parent when it is the parent's last inside child, the grandparent when that parent is in turn the last inside child, and so on. Only the top of the chain, ``T``, is merged: into the split copy of ``T``'s parent at ``T``'s quadrant, or, when ``T`` is the root, into the line buffer. The merges of the lower closing nodes are not made. Each word of ``T``'s border is instead read from where it finally lies: ``T``'s best copy when unsplit won, else ``T``'s split copy, except for the part that ``T``'s last inside child writes, which is taken from that child's winner in the same way, down to the depth-3 copy. A word that two children share (chroma and mode words of 8x8 children) moves in two parts with complementary byte enables. Every source is a decided winner that nothing writes until the next CU at its depth is decided, so a merge needs no interlock with candidate writes of later CUs.

Alignment is a byte rotation and a byte enable on the destination. A word of a 16x16 or larger child lands word-aligned at the child's offset. A chroma or mode word of an 8x8 child lands in byte half ``q & 1`` (bottom row) or ``q >> 1`` (right column) of the parent's word.

Decision latency. The first word that a merge writes is the luma bottom-row word of ``T`` on the side that ``T``'s last inside child does not write, so its source depends on ``T``'s own decision alone. Both possible sources are read speculatively while ``J`` is computed, taking their ports at edge 1, and the compare only selects a registered word. The write reaches the SRAM at edge 5 for a chain of one node and edge 6 for a chain of two. The limit is 7 edges from the accepting edge of the cost to the first write of the merge into the parent's split copy, for every merge except the root's write-back, and an assertion in ``merge_xbar`` holds it.

Ordering on the single ports. The walk runs one thing at a time on each copy:

- candidate words go to the best copy of the CU's depth, or, for an 8x8 CU that closes nothing, to its parent's split copy, which no merge uses at that time;
- a merge reads winners and writes one split copy or the line buffer;
- the fetch of a set whose contents depend on a cost starts once the chain that the cost closed is decided and the start state is loaded. While the merge still runs, the fetch reads the copy that the merge writes only below the lowest word that the merge has still to write, and never in a cycle in which the merge writes, so every word it reads is final (this closes the hazard of a fetch reading words that the last child has not yet written);
- the set of a first child depends on nothing that its parent's candidate or cost changes, so it is fetched while the parent's candidate words arrive, and may leave before the parent's cost.

End states
----------

Contexts and coder state never pass through the copies: candidate words 40 and above are not written to them. The start state of a set is always the end state of the node closed last, because a first child starts where its parent started and every other CU starts where its previous sibling ended. So ``merge_xbar`` keeps:

- one end-state register a depth (words 40 to 48 of the latest candidate at that depth, 576 bits), loaded as the candidate words arrive, each word behind its own clock gate;
- one start-state register, loaded as soon as the chain is decided with the end state of ``T``: the end-state register of ``T``'s depth when ``T`` stayed unsplit or is a depth-3 CU, else that of its last child that is not outside, down the chain. The root's write-back loads it for the next CTU's first CU.

A first child's set is fetched while its parent's candidate words arrive, which changes only the parent's end-state register and not the start state. Keeping the states in registers takes 2,880 flops and saves the nine start-state reads of every fetch and the nine end-state moves of every merge. The assembler writes the header and context beats from the register while its first reads are under way.

Set assembly
------------

``ref_assembler`` receives a fetch request with the CU's depth, position, CTU position, picture size, picture-start flag and the selects of depths 0 to 2. It computes the availability of the ``N/2 + 1`` units, reads only the words of available units through ``merge_xbar``, takes the start state from the start-state register, places each word into its lanes of a free set buffer, and fills unavailable units by the substitution rule. A set buffer holds the largest set, 49 beats of 128 bits (6,272 flops). ``REF_SETS`` buffers are kept, used in turn, and streamed in order. The chroma units of a front word are split by byte halves, and left-column units are reversed into scan order.

Size
----

``REF_SETS`` was set at the first synthesis of the whole RTL (slow library, cells without fill), by the count that comes nearest 32,000 cells after scan. Scan adds the enable tree, about 2,300 buffers, since the scan flops replace the plain ones one for one.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``REF_SETS``
     - Cells
     - Registers
     - After scan (estimate)
   * - 1
     - 29,681
     - 9,998
     - about 32,000
   * - 2
     - 36,850
     - 16,274
     - about 39,200
   * - 3
     - 43,484
     - 22,553
     - about 45,800

We chose ``REF_SETS = 1``. The workload gives the same figures with one set buffer as with two, because a set streams while it is written and a first child's set is fetched while its parent's candidate arrives, when the single buffer is already free. The end-state registers, added later for throughput, brought the synthesized count at ``REF_SETS = 1`` to 36,286 cells and 12,881 registers (``runs/sizing.rst``).

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 8.474 ns
     - Everything but the APB registers
   * - ``pclk``
     - 20 ns
     - ``apb_regs`` registers and its side of the crossings

The clocks are asynchronous. The only crossings are in ``apb_regs``, each through a ``sync_bit``: the enable level, a four-phase commit request and acknowledge, and the status toggle with its acknowledge. Two held words, the committed set and the status snapshot, have no reset and are captured only under a synchronized qualifier, while the other side keeps them still.

The commit uses levels rather than toggles. ``presetn`` alone only lowers the request level on the ``pclk`` side, and that reaches ``clk`` through its synchronizer like any other change, so the core either has taken the whole set or drops the request. Clearing the ``clk`` side directly from a synchronized ``presetn`` was tried first and reopens the failure of finding R9, because that reset asserts at any phase of ``clk`` and can cut the request inside the capture edge's setup window. ``COMMIT[0]`` reads 1 until the acknowledge has returned and fallen, about 150 ns after the take.

Each reset is asserted asynchronously and released by a ``reset_sync`` in its own domain. ``rst_n`` also reaches the ``pclk`` domain through a ``reset_sync`` clocked by ``pclk``, where it cancels a pending commit and clears the status snapshot.

Minimum reset length. A ``reset_sync`` needs its input low over at least two of its clock's edges, and the slower clock has a 20 ns period, so each reset must stay low for four ``pclk`` periods (80 ns). That covers the ``clk`` side (17 ns for two edges) and leaves margin for a reset that starts just after an edge.

All flops are on scan chains, one domain a chain: 16 ``clk`` chains of about 1,000 flops and one ``pclk`` chain. ``test_mode`` bypasses the reset synchronizers. No chain ends on a synchronizer's first stage. Clock gates (``sg13g2_slgcp_1`` in the ``clock_gate`` wrapper, test enable from ``scan_en``) sit on each set buffer's beat groups.

RTL freeze
----------

The RTL is frozen at commit ``c439479``. Its outline at 56% utilization is a core of 1646.40 x 1803.06 um inside a die of 1666.56 x 1825.74 um. A later change to the RTL needs a reason from a report, a review or a failing test, and gets the same review as the plan where it changes the architecture.

Floorplan
---------

The outline follows from the cell area after scan and the SRAM area at 56% utilization, near-square, but never lower than the SRAM column plus a 350 um band south of it. ``flow/floorplan.tcl`` computes it from the scan-swapped netlist and fails if the aspect exceeds 1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure (frozen RTL, ``runs/README.rst``)
     - Value
   * - Standard cells after scan
     - 1,028,654 um2
   * - SRAMs (8 x 50,489, 150,102, 79,720)
     - 633,735 um2
   * - Core at 56%
     - 1646.4 x 1803.1 um, aspect 1.095
   * - Die (10 um core margin, snapped to rows and sites)
     - 1666.56 x 1825.74 um

The ten SRAMs stand in one column against the east core edge, as five facing pairs from south to north: d3, d2, d1, d0 and the line buffer (``u_lb_pix`` with ``u_lb_mode``). In each pair the lower macro is mirrored (MX) and the upper one is upright (R0), so both pin rows face a shared channel of 100 um. The backs of neighbouring pairs are at least 10 um apart for the grid. The column is 4 x (2 x 64.36 + 100) + (2 x 191.34 + 100) + 4 x 11.24 = 1,442.5 um tall and 784.5 um wide.

- The pin-row registers sit in the channels along the pins. During global placement the channels are held to 30% density and the band under the column to 35%, since the SRAMs block the vertical layers there and every wire into a channel must come through its west mouth. The limits are lifted before legalization.
- West pins (``cand_*``, ``cost_*``) spread along the west edge, north pins (``ref_*``) over the logic region, east pins (``dec_*``) in the band south of the column, and the APB, clock, reset and scan pins in the middle of the south edge. Signal pins are on Metal3 (west and east edges) and Metal4 (north and south).
- Grid: Metal1 rails and vertical TopMetal1 straps (2.2 um every 75.6 um), block supply pins on TopMetal1, TopMetal2 free for the chip. Metal5 straps (2 um, a VDD and a VSS strap every 36 um) cross the SRAMs' upright Metal4 supply pins in a macro grid for each orientation and join the TopMetal1 straps. Horizontal Metal5 straps over the logic were tried and dropped, because straps parallel to the rails kept the grid generator from joining the rails under them (PDN-0179). The measured static drop is far below the 3% limit (README).
- Signals route on Metal2 to Metal5.

Timing budgets
--------------

The SRAMs set the clock plan. Their read data arrives 5.15 ns (64x64) and 6.42 ns (512x64) after the clock at the slow corner, and their data and mask inputs need up to 1.11 ns of hold (0.41 ns at the fast corner). Every SRAM therefore has its address, control, write-data and read-data registers beside its pins, and its clock comes from an early branch: a hub on the column's west side with one leaf at each channel mouth, built before the register tree and checked for data and mask hold with stepping B's 60 ps at both corners. On the frozen layout the SRAM clocks arrive 1.15 ns ahead of the register mean at the slow corner, which gives the read path that much more time and leaves the SRAM inputs about 5 ns of setup.

Port budgets count from the mean clock arrival of the registers. Every port has a register straight behind it, so an input with a 3.8 ns budget leaves 8.474 - 3.8 - 0.25 (uncertainty) = 4.4 ns less the derate for the wire and the input buffer, and the same holds for outputs. The crossings between ``clk`` and ``pclk`` and the two resets are bounded at 8 ns with ``set_max_delay -ignore_clock_latency``, and their hold checks are removed because the synchronizers take care of them.

The flow repairs hold with a 0.1 ns margin over the 40 ps uncertainty, which covered stepping B's 60 ps in a trial of its limits on the routed database (``runs/first_route.rst``).
