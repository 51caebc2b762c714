Kosciuszko-MD design plan
=========================

Kosciuszko-MD is the CU partition-decision neighbour stack of a single-channel 1080p60 HEVC encoder. For every 64x64 CTU it hands the RDO engines one reference set per CU, stores each CU's unsplit candidate, compares the four children's cost with their parent's, keeps the winner's border state and sends the final quadtree of the CTU to the entropy coder. The block is one flat level in IHP SG13G2 at 118 MHz (8.474 ns), with ten single-port SRAMs and 34,756 cells after scan (Size). What it does at its ports is specified in the interface document (``doc/interface.rst``). This plan gives the structure behind it.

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

Each depth has two copies of coding state, ``a`` and ``b``, each a 64x64 SRAM (``u_copy_dD_a``, ``u_copy_dD_b``). Every copy holds a CU's bottom row and right column, the mode records along them, and the snapshot of the 64 CABAC contexts with the coder state that the CU ends with (words 40 to 48). At depths 0 to 2 one copy is the *best* copy and receives the candidate words of the CU being evaluated at that depth. The other is the *split* copy and collects the merges of the CU's children. The select of the depth says which is which.

When a node closes, its winner is its best copy (unsplit won) or its split copy (split won or crossing). The loser becomes the best copy of the next CU at that depth, so the select flips exactly when unsplit wins. The winner becomes the next CU's split copy, which its children overwrite only after the winner's merge upward has ended.

At depth 3 there is no split. An 8x8 CU that does not close its parent writes its border straight into the parent's split copy and its contexts and coder state into a depth-3 copy. The last inside child of a node writes all its words into a depth-3 copy, because they must wait for the compare of the node that it closes. The two depth-3 copies alternate with every 8x8 CU, so the one that the previous 8x8 CU wrote stays intact while the next one writes.

A split copy holds a running front of its node, in the node's own word map:

- a child's bottom row (luma, chroma and mode records) goes to the bottom-row words at the child's column offset, and its right column to the right-column words at its row offset;
- the first child also writes its bottom-right luma, Cb and Cr samples (bytes 0, 1, 2) and its bottom-right mode record (bits 63:32) into word 49, because the fourth child needs them as its above-left corner after the second and third children have overwritten those borders;
- each merge leaves the end state of the merged child in words 40 to 48, so the split copy holds the state that the split has reached, as every copy holds a context snapshot. No set reads these words: a start state is always read from the copy that first holds it (Start states), and the last child of a split node is never merged into it.

After child 0 the front holds the column just left of child 1, after children 0 and 1 the row just above children 2 and 3, and after child 2 the column just left of child 3. A set therefore always finds its neighbours in the split copies of the CU's ancestors or in the line buffer.

Copy word map
-------------

The word map is the candidate word map of the interface document (words 0 to 48) plus word 49. A candidate of size 64, 32, 16 or 8 has 40, 20, 10 or 8 border words and the 9 words of its end state, 49, 29, 19 or 17 words in all. A merge moves the 20 or 10 border words of a 32x32 or 16x16 top and then its 9 end-state words, and a first child's merge adds word 49. A chroma or mode word that two 8x8 children share moves in two parts, so a 16x16 top whose last child is an 8x8 CU takes 16 border writes, and a 32x32 top up to 26. The root's write-back takes 36 writes into ``u_lb_pix`` and 16 into ``u_lb_mode``, besides the corner save. An 8x8 CU that closes nothing puts its 8 border words into its parent's split copy and its 9 end-state words into a depth-3 copy.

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
     - Not used (the next CTU reads its start state from the copy that holds the root's end state)
   * - ``u_lb_mode`` 266
     - Saved corner mode record

When the root closes, its first winner word goes to the row above (below), then the line buffer saves the samples and the mode record above the CTU's last column (row-above words of column ``64c + 63``) into words 496 and 266, because the next CTU needs them as its above-left corner. Then the rest of the root's winner is written back: its bottom row to the row-above words of the CTU's columns, and its right column to the left-column words. The first word (luma word 0 or 4) never covers the saved corner, so it may go first.

Sources of a set
----------------

For a CU ``X`` of depth ``d`` and quadrant path ``q1 ... qd`` let ``A(k)`` be its ancestor at depth ``k``. Two ancestors matter:

- ``kL``, the deepest ``k < d`` with ``q(k+1)`` odd. ``X`` touches the left edge of child ``q(k+1)`` of ``A(kL)``, so its left column lies in the right-column front of ``A(kL)``'s split copy. Without such ``k`` the CU touches the CTU's left edge, and the left column comes from the line buffer (previous CTU).
- ``kA``, the deepest ``k < d`` with ``q(k+1) >= 2``. The row above lies in the bottom-row front of ``A(kA)``'s split copy, or, without such ``k``, in the line buffer's row above.

The corner sample comes from the right-column front of ``A(kL)`` when ``kL < kA``, from the bottom-row front of ``A(kA)`` when ``kA < kL``, and from word 49 of ``A(k)``'s split copy when ``kA = kL = k`` (then ``X`` is at the top-left of child 3). At the CTU's edges it comes from the line buffer (left column, row above, or word 496 at the CTU's own corner). Mode records follow their samples, the corner record included. Below-left and above-right units use the same front as the left column and the row above, and are read only when available.

The start state comes from the copy that holds the end state of the node closed last (Start states below). That copy is never one of the copies that the set's neighbours come from, so the two are read at the same time.

Decisions and merges
--------------------

``rd_compare`` has three stages behind the skid buffer of the cost port, counted in edges after the accepting edge:

1. partial products of ``lambda*R`` and ``lambda*Rs``;
2. ``J``, and the split sum of the closing node (the children's final costs plus ``lambda*Rs``);
3. compare of the deepest closing node and the flip of its select.

Every further closing node takes one more edge. Costs are 44 bits wide, which holds a 64x64 split sum without overflow.

An 8x8 CU has no split of its own, so its candidate is already its winner. Unless it is its parent's last child that is not outside, its border words go straight into the parent's split copy at its quadrant, with the byte enables of its running-front position, and no merge follows its cost. A first child's bottom-right samples and record are gathered in a register as they pass and written to word 49 once.

A depth-3 cost closes a chain of nodes: its parent when it is the parent's last inside child, the grandparent when that parent is in turn the last inside child, and so on. Only the top of the chain, ``T``, is merged: into the split copy of ``T``'s parent at ``T``'s quadrant, or, when ``T`` is the root, into the line buffer. The merges of the lower closing nodes are not made. Each word of ``T``'s border is instead read from where it finally lies: ``T``'s best copy when unsplit won, else ``T``'s split copy, except for the part that ``T``'s last inside child writes, which is taken from that child's winner in the same way, down to the depth-3 copy. A word that two children share (chroma and mode words of 8x8 children) moves in two parts with complementary byte enables. ``T``'s end state is written last, from the start-state register (Start states): each word once the register has received it, in a cycle in which no fetch reads that copy. When ``T`` stayed unsplit, its best copy is both the source of its border and the copy that holds its end state, so the start-state reads wait for the border reads and the end-state writes wait for them in turn.

Alignment is a byte rotation and a byte enable on the destination. A word of a 16x16 or larger child lands word-aligned at the child's offset. A chroma or mode word of an 8x8 child lands in byte half ``q & 1`` (bottom row) or ``q >> 1`` (right column) of the parent's word.

A cost is taken only after the last candidate word of its CU has been taken, and costs come in visit order, as the interface requires. So every word of the closing CU is in its copy before the cost starts a merge, a start-state load or the port hold, and the hold only ever delays words of later CUs. The interface also lets no candidate word or cost of a CU in before its set has left in full, so no set is in flight when a depth-3 cost loads the start-state register.

Decision latency. The limit of 7 cycles holds for the chain that a cost closes: the first winner word of the chain's top must reach its destination, the parent's split copy or, for the root, the line buffer, within 7 edges of the accepting edge of the last cost. The first word is the luma bottom-row word of ``T`` on the side that ``T``'s last inside child does not write, so its source depends on ``T``'s own decision alone. Both possible sources are read speculatively while ``J`` is computed, taking their ports at edge 1, and the compare only selects a registered word. The write reaches the SRAM at edge 5 for a chain of one node, edge 6 for two and edge 7 for three (a root closed by the CTU's last 8x8 CU). An assertion in ``merge_xbar`` holds the limit for merges and write-backs, and ``checks/decision_latency.sv`` measures it from the ports.

Ordering on the single ports. Every port has one user in a cycle, and the rules that keep the data right are these:

- from the cost to the end of its border moves, ``merge_xbar`` holds every port at the chain top's depth and below, and the destination copy; candidate words and fetch reads to those ports wait. This is what keeps a later CU from overwriting a winner that the merge still reads: the first 8x8 child of the next CU at the top's depth writes straight into a split copy at that depth, which may be the winner under merge. In practice its words come later, because its set reads the border that the merge writes and leaves only after it: in the bench case ``merge_hold``, built for the closest approach, they arrive one cycle after the merge ends, so the hold is never exercised by a run;
- while ``T``'s end state is written, the mover holds only the destination copy, and gives way to fetch reads;
- candidate words go to the best copy of the CU's depth, or, for an 8x8 CU that closes nothing, to its parent's split copy and a depth-3 copy;
- the fetch of a set whose contents depend on a cost starts once the chain that the cost closed is decided. While the merge still runs, the fetch reads the copy that the merge writes only below the lowest word that the merge has still to write, and never in a cycle in which the merge writes, so every word it reads is final;
- start-state reads take a port that neither the mover nor a candidate word uses in that cycle, and fetch reads of that copy wait for them;
- the set of a first child depends on nothing that its parent's candidate or cost changes, so it is fetched while the parent's candidate words arrive, and may leave before the parent's cost.

Start states
------------

The start state of a set is always the end state of the node closed last, because a first child starts where its parent started and every other CU starts where its previous sibling ended. That end state lies in one copy: the depth-3 copy of an 8x8 CU that closed nothing, or, for a chain, the winner that holds the end state of its top: ``T``'s best copy when ``T`` stayed unsplit, else that of its last inside child, down the chain to the first unsplit winner or the depth-3 copy. Nothing writes that copy until the next CU at its depth has been fetched, so every set up to then, first children included, finds it there.

``merge_xbar`` reads the nine words into a start-state register as soon as the node is known, at the 8x8 cost or when the chain is decided, coder state first, one word a cycle in the cycles in which the port is free. The assembler writes the header beat once the coder state has arrived, reads the neighbours from other copies meanwhile, and sends the four context beats straight from the register after the header, each once its two words are in. The register keeps its value until the set has left, because the next load needs the next depth-3 cost, which comes only after the set. The same register supplies the end-state words of ``T``'s merge. The root's end state is read the same way for the next CTU. The register is 576 flops, each word behind its own clock gate.

At a picture start (the picture-start flag of the request, set for the CUs at the picture's top-left corner, one at each depth) the engines set up contexts and coder state themselves, and the set carries zeros in the header's lane 1 and the context beats, whatever the register holds. A core reset leaves the register's word count at nine, so nothing is awaited, and the first CTU after it is CTU (0, 0) of a picture, whose first sets are picture starts. The first CTU of every picture is covered by the workload (two pictures), and the first sets after a core reset by ``rst_core`` and ``rst_min``.

Set assembly
------------

``ref_assembler`` receives a fetch request with the CU's depth, position, CTU position, picture size, picture-start flag and the selects of depths 0 to 2. It computes the availability of the ``N/2 + 1`` units, reads only the words of available units through ``merge_xbar``, places each word into its lanes of a free set buffer, and fills unavailable units by the substitution rule. A set buffer holds the header and the neighbour sections of the largest set, 45 beats of 128 bits (5,760 flops), and the context beats are sent from the start-state register. The stream reads the buffer at one of its first eight beats while it is at most that far behind the commits, or at the set's last beat once the set is complete. ``REF_SETS`` buffers are kept, used in turn, and streamed in order. The chroma units of a front word are split by byte halves, and left-column units are reversed into scan order.

Size
----

``REF_SETS`` was set at the first synthesis of the whole RTL (slow library, cells without fill), by the count that comes nearest 32,000 cells after scan, and checked again at the re-frozen RTL below. Scan adds the enable tree, one buffer for about five flops (2,076 buffers for 10,097 flops in ``runs/closure.rst``), since the scan flops replace the plain ones one for one.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``REF_SETS``
     - Cells
     - Registers
     - After scan
   * - 1
     - 32,680
     - 10,097
     - 34,756 measured (``runs/closure.rst``)
   * - 2
     - 40,021
     - 15,868
     - about 43,200 (estimate)
   * - 3
     - 47,181
     - 21,642
     - about 51,500 (estimate)

We chose ``REF_SETS = 1``, which stays nearest 32,000 after scan (``runs/sizing.rst`` has the first synthesis, before the start-state change, at 29,681 cells).

More set buffers buy nothing in this microarchitecture. Only the sets of first children are independent of the cost before them, the walk fetches at most one of them ahead, and that one already finds the single buffer free. The workload gives ``ctu_cycles`` 3,708 and ``copy_fetch_cycles`` 2,066 at ``REF_SETS`` = 1, 2 and 3 alike (``runs/throughput.rst``).

Throughput. The specification gives two figures for the block's own copies and fetches in a CTU: at most 1,600 of the 3,850 cycles with two reference sets in flight, and about 2,200 with one. At the chosen size the limit is 2,200.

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

The commit uses levels rather than toggles. ``presetn`` alone only lowers the request level on the ``pclk`` side, and that reaches ``clk`` through its synchronizer like any other change, so the core either has taken the whole set or drops the request. Clearing the ``clk`` side directly from a synchronized ``presetn`` was tried first and reopens the failure of finding R9, because that reset asserts at any phase of ``clk`` and can cut the request inside the capture edge's setup window. ``COMMIT[0]`` reads 1 until the acknowledge has returned and fallen.

Each reset is asserted asynchronously and released by a ``reset_sync`` in its own domain. ``rst_n`` also reaches the ``pclk`` domain through a ``reset_sync`` clocked by ``pclk``, whose output asserts at once. A ``sync_bit`` on ``pclk`` in the register side, ``u_core_run_sync``, takes it from there as data; its clear is held inactive, so its two flip-flops have no reset and ``presetn`` leaves them as they are. As with every synchronizer, the scan stitch puts its second flip-flop right after its first, so no chain ends on the first. While its output is low, the ``pclk`` side of both handshakes clears on the clock edge, which cancels a pending commit and blanks the status snapshot, and ``COMMIT`` writes are refused with ``pslverr``. No ``pclk`` register is cleared at once by ``rst_n``, so the read data register, which only ``presetn`` clears, never loads from a register that another reset clears while it loads. ``make reset-domains`` checks this rule in each clock of every level's RTL, and that every register that takes data from another clock, from a reset synchronizer's output or from a reset pin is the first stage of a synchronizer wrapper, unless, for data from another clock, a ``sync_bit`` of its own clock whose input comes from the source's clock also feeds it.

Minimum reset length. A ``reset_sync`` needs its input low over at least two of its clock's edges, and the slower clock has a 20 ns period, so each reset must stay low for four ``pclk`` periods (80 ns). That covers the ``clk`` side (17 ns for two edges) and leaves margin for a reset that starts just after an edge.

All flops are on scan chains, one domain a chain: 16 ``clk`` chains of about 620 flops and one ``pclk`` chain of 166. ``test_mode`` bypasses the reset synchronizers, except the core reset's synchronizer on ``pclk``, whose output is data for the register side rather than a reset. No chain ends on a synchronizer's first stage. Clock gates (``sg13g2_slgcp_1`` in the ``clock_gate`` wrapper, test enable from ``scan_en``) sit on each set buffer's beat groups.

RTL freeze
----------

The RTL was first frozen at commit ``c439479`` (core 1646.40 x 1803.06 um, die 1666.56 x 1825.74 um). The review of the start- and end-state registers reopened it for findings A1-1 and A1-2, and it is frozen again at commit ``e46b99c``, with 34,756 cells after scan (32,680 synthesized and 2,076 scan-enable buffers). Its outline at 56% utilization is a core of 1467.36 x 1803.06 um inside a die of 1487.52 x 1825.74 um (2,715,825 um2). A later change to the RTL needs a reason from a report, a review or a failing test, and gets the same review as the plan where it changes the architecture.

Stepping C
----------

Steppings A and B hold ``cost_ready`` high through the candidate phase. A cost offered while its CU's last word waits is then accepted first, and a cost transferred on the same edge as the last word reaches the walk one edge after that word, so its chain's first write comes at edge 8. Stepping C fixes the west port and nothing else.

The rule is sticky: ``cost_ready`` is low until the CU's ``cand_last`` word has been transferred. ``qt_walk`` registers it from the sets ahead, the cost buffer's room and ``port_done_next``, the flag that is set by the transfer of ``cand_last`` and cleared by the transfer of the cost. The cost therefore never shares an edge with its last word, the walk takes it on the edge after its transfer, and every chain's first write, the root's write-back included, stays within 7 edges of the cost. ``merge_xbar`` is unchanged. ``cand_ready`` is registered from the inverse of the same flag, so the two readies are never high together.

A CU that sends no ``cand_last`` holds the port until ``rst_n``. We chose that over a release counter, because a counter would need a limit for the engines and a new register, and the interface already requires ``cand_last`` on every CU. ``err_last`` can no longer be set, because a waiting cost finds its CU's last word either taken or at the head of the candidate buffer. Its logic stays, to keep the change to one gate.

The change is the patch ``eco/cost_ready.patch`` to a copy of the frozen RTL, and its layout is a functional ECO on stepping B's routed database (``runs/feco.rst``). In stepping B's netlist the flag is the data input of ``port_done_q`` and the old next state the data input of ``cost_ready_q``, so the ECO is one AND gate between them. Throughput is unchanged, because a cost after its last word is accepted on the same edge as before, and one beside its last word is now accepted one edge later, on the edge on which the walk took it before. The workload run gives ``ctu_cycles`` 3,708 and ``copy_fetch_cycles`` 2,066 on stepping C, as on A and B (clean build of release 1.2), well inside the review's estimate of at most 85 extra cycles a CTU.

Floorplan
---------

The outline follows from the cell area after scan and the SRAM area at 56% utilization, near-square, but never lower than the SRAM column plus a 350 um band south of it. ``flow/floorplan.tcl`` computes it from the scan-swapped netlist and fails if the aspect exceeds 1.3. Once the RTL is frozen, the outline is too, because the chip places the block by it. The settings give the frozen core to the floorplan's area gate, which keeps it whatever the start and reports the start. The mend of release 1.8 (Clocks, resets and test) starts at 0.5603 of revision A's core and of A0's, over the 56% by 740 and 585 um2 of cells.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure (RTL of ``e46b99c``, ``runs/closure.rst``)
     - Value
   * - Standard cells after scan
     - 847,526 um2
   * - SRAMs (8 x 50,489, 150,102, 79,720)
     - 633,735 um2
   * - Core at 56%
     - 1467.4 x 1803.1 um, aspect 1.229, its height set by the SRAM column and the band under it
   * - Die (10 um core margin, snapped to rows and sites)
     - 1487.52 x 1825.74 um

The ten SRAMs stand in one column against the east core edge, as five facing pairs from south to north: d3, d2, d1, d0 and the line buffer (``u_lb_pix`` with ``u_lb_mode``). In each pair the lower macro is mirrored (MX) and the upper one is upright (R0), so both pin rows face a shared channel of 100 um. The backs of neighbouring pairs are at least 10 um apart for the grid. The column is 4 x (2 x 64.36 + 100) + (2 x 191.34 + 100) + 4 x 11.24 = 1,442.5 um tall and 784.5 um wide. With the re-frozen RTL the column and the 350 um band under it set the core's height, and the logic region west of the column is about 680 um wide.

- The pin-row registers sit in the channels along the pins. During global placement the channels are held to 30% density and the band under the column to 35%, since the SRAMs block the vertical layers there and every wire into a channel must come through its west mouth. The limits are lifted before legalization.
- West pins (``cand_*``, ``cost_*``) spread along the west edge, north pins (``ref_*``) over the logic region, east pins (``dec_*``) in the band south of the column, and the APB, clock, reset and scan pins in the middle of the south edge. Signal pins are on Metal3 (west and east edges) and Metal4 (north and south).
- Grid: Metal1 rails and vertical TopMetal1 straps (2.2 um every 75.6 um), block supply pins on TopMetal1, TopMetal2 free for the chip. Metal5 straps (2 um, a VDD and a VSS strap every 36 um) cross the SRAMs' upright Metal4 supply pins in a macro grid for each orientation and join the TopMetal1 straps. Horizontal Metal5 straps over the logic were tried and dropped, because the grid generator could not join the Metal1 rails under straps that run parallel to them. The measured static drop is far below the 3% limit (release notes of release 1.0, Targets and results).
- Signals route on Metal2 to Metal5.

Timing budgets
--------------

The SRAMs set the clock plan. Their read data arrives 5.15 ns (64x64) and 6.42 ns (512x64) after the clock at the slow corner, and their data and mask inputs need up to 1.11 ns of hold (0.41 ns at the fast corner). Every SRAM therefore has its address, control, write-data and read-data registers beside its pins, and its clock comes from an early branch: a hub on the column's west side with one leaf at each channel mouth, built before the register tree and checked for data and mask hold with stepping B's 60 ps at both corners. On the re-frozen layout the SRAM clocks arrive 1.20 ns ahead of the register mean at the slow corner, which gives the read path that much more time and leaves the SRAM inputs about 5 ns of setup.

Port budgets count from the mean clock arrival of the registers. Every port has a register straight behind it, so an input with a 3.8 ns budget leaves 8.474 - 3.8 - 0.25 (uncertainty) = 4.4 ns less the derate for the wire and the input buffer, and the same holds for outputs. The crossings between ``clk`` and ``pclk`` and the two resets are bounded at 8 ns with ``set_max_delay -ignore_clock_latency``, and their hold checks are removed because the synchronizers take care of them.

The flow leaves stepping B's margins in revision A (``runs/margins.rst``). It repairs hold with a 0.1 ns margin over the 40 ps uncertainty, which leaves more than stepping B's 60 ps, and slew to 0.75 ns. The scan-enable tree, which repair may not touch, is cut by location so that its nets stay short, and the wire estimates take Metal5 at its extracted capacitance.

Low-cost derivative
-------------------

The derivative ``kosciuszko_lc`` is stepping C with most of the reference-set buffer in SRAM, on a smaller outline of its own. In stepping C that buffer is 45 beats of 128 bits in 5,760 scan flops, about 0.38 mm2 of the 0.85 mm2 of cells after scan. The top module, its ports, order rules, budgets, clocks, modes, resets and register map are stepping C's, ``REF_SETS`` stays 1, and the bench of release 1.2 judges it unchanged. Its RTL is in ``rtl_lc/``, which holds only the files that differ from ``rtl/``: the top with the two new SRAMs, ``ref_assembler`` with the new stream, the new ``head_queue``, and stepping C's ``qt_walk`` (the frozen file with ``eco/cost_ready.patch`` applied). ``set_buffer`` is not used.

Head queue
^^^^^^^^^^

The stream sends only from a queue of eight 128-bit slots in flops, in order, as stepping C sends from the first eight beats of its buffer. A slot is assigned at the queue's tail in the order of the set's beats, either to a commit or to a read of the SRAMs, and the stream takes the slot at the head once it is full.

- A commit goes into the queue while the queue has room and no beat of the set waits in the SRAMs. Room counts the slots that are full or reserved, and a slot that the stream takes in the same cycle.
- Otherwise the commit spills: it is written into ``u_setbuf_lo`` (bits 63:0) and ``u_setbuf_hi`` (bits 127:64), two RM_IHPSG13_1P_64x64_c2_bm_bist, at its beat number in the set (0 to 44). Once one beat has spilled, every later commit spills too, until every spilled beat has been read, so no beat can pass an earlier one (finding L1).
- A read of the next spilled beat is granted in a cycle in which no commit spills, while the queue has room. The grant reserves the slot at the tail, and the returning data is written into that slot and no other. Reads also fill the gaps between commits before the set is complete, and once it is complete every cycle is free for them, which is when stepping C switches to its last beat.
- The four context beats still go out from the start-state register after the header, as in stepping C. While they wait, up to eight beats collect in the queue. The workload run peaks at 7 of the 8 slots and never spills, and the backpressure runs spill 137 to 498 beats each (probe on the bench, RTL of this section).

Whether a beat waits in the SRAMs is read from registers at the start of the cycle (the read pointer against the end of the spilled beats), so a commit into the queue and a granted read never share a cycle, and at most one slot is assigned in a cycle. Room counts a take from a slot, never a context beat. When the queue is full and the stream takes the head, the tail is the head's own slot, and the new beat's flag is set over the take's clear.

Each slot is loaded through its own clock gate (test enable from ``scan_en``), with a two-way select between the commit data and the SRAMs' read data, whose select comes from the registered read return. The stream's data is an eight-way select of the head slot into the north skid buffer, as before. ``ref_last`` still comes from the reset stream counter and the set's depth, and ``ref_data`` may be unknown while ``ref_valid`` is low, as in stepping C.

The queue serves one set. The next fetch is accepted only after the set's last beat has left, and ``ref_assembler`` stops at elaboration if ``REF_SETS`` is not 1.

SRAM port
^^^^^^^^^

As at every other SRAM, the address, control and write data of the new pair come from registers beside their pins, and the read data is used straight from the macros' outputs (5.15 ns after their clock at the slow corner), whose clock is the early branch. The port registers are loaded in each cycle with a spilled commit, with a granted read, or with nothing, in that order, so a commit always wins the port. A read granted in cycle ``t`` is sampled by the SRAMs at the end of ``t + 1`` and its data is written into its slot at the end of ``t + 2``. A spilled beat can be read in the cycle after its spill, because both pass through the same port registers in order. Eight slots cover the three cycles from grant to slot, so a stream that reads from the SRAMs still sends a beat every cycle once its first read has returned.

Write data is registered because the commit data comes from the read data of the copies through the lane logic, and the new SRAMs' early clock would take 1.2 ns off a path that has under 1 ns of slack in stepping C (``runs/closure.rst``). That path still ends at the queue: the commit data now drives eight slots and the write-data register instead of one set-buffer beat, through a two-way select, which costs an estimated 0.3 to 0.5 ns. Its slack is read after synthesis and at placement, and the commit data is duplicated for groups of slots if it falls under about 0.3 ns.


Reset clears the slot flags, the pointers, the counts, the port's enable register and the two read-return stages. The slots, the write-data register and the SRAM contents have no reset. A read is only granted for a beat of the current set that was written before it, so nothing that reset leaves unknown can reach the stream. Every new register is on the ``clk`` scan chains. The SRAMs' enables are not blocked in shift mode, as at the other eight, because their contents are not kept across a test.

Size and outline
^^^^^^^^^^^^^^^^

We first estimated about 28,000 cells after scan: stepping C's 32,680 synthesized cells, less about 6,000 for the flops that leave the set buffer, plus the queue's select logic and the port registers, and about 1,100 scan-enable buffers. The first full pass measured 31,782 cells after scan (30,618 synthesized and 1,164 scan-enable buffers), 13.5% over the estimate, and the planned size is now about 31,800. The ceiling is 56,000.

The estimate had two faults. It took all 5,760 set-buffer flops out, but the queue keeps 1,024 of them, so the registers fall by 4,578 (10,097 to 5,519). And it allowed only about 200 cells for the queue's logic and the SRAM port, while the other cells grow by 2,516 (22,583 to 25,099), because the two-way select in front of each queue flop and the eight-way read mux of the head slot stay in logic (record Derivative first full pass, Figures).

About 0.555 mm2 of cells and 0.735 mm2 of SRAMs give a core of about 2.30 mm2 at 56%, and a die of about 2.37 mm2 against stepping C's 2.716 mm2. The die may be at most 2,444,000 um2. ``flow/floorplan.tcl`` computes the outline from the scan-swapped netlist as for stepping A, with the derivative's settings, and fails above an aspect of 1.3, which allows a core at most about 1,731 um tall.

The first full pass gave 575,954 um2 of cells after scan, a core of 1352.16 x 1731.24 um (aspect 1.280) and a die of 2,406,939 um2, which is now the goal (``runs/lc_first_pass.rst``).

Stepping C's column rules do not fit. Six pairs with 26-row channels stand 1,693.5 um tall, so with the 350 um south band the core would be about 2,040 um tall. We try two arrangements at placement and global route, and judge them by the overflow at each channel mouth, by timing and by the picture, before any detailed route:

- A: the east column of six pairs, with the set-buffer pair at the top beside the north pins that it feeds, channels of 24 rows (90.7 um, the least that a copy pair's 288 nets need at the mouth) and a south band of about 80 um for the east pins and their output registers.
- B: ``u_lb_mode`` (416.64 um wide) off the column, in the logic region beside its channel mouth, which leaves a south band of about 230 um.

B overflowed seven times as much at global route, mostly west of ``u_lb_mode``, and missed setup before repair, so we chose A (``runs/lc_floorplan.rst``).

The edges stay as in stepping C: west for candidate write-in and costs, north for reference samples, east for decisions, and south for the APB, clocks, reset and scan. The two new SRAMs join the early clock branch, and the grid's feed points are generated for the new outline.

Spare cells
^^^^^^^^^^^

A layout stage between scan stitching and detailed placement adds spare cells, so that the next functional fix can be metal-only. They are never in the RTL, because there they would be dead code. Clusters of about ten cells (two inverters, two NAND2, two NOR2, an AND2, a MUX2, a buffer and a flop with reset) stand on a regular grid over the logic region and in the channels, about 1% of the standard-cell instances. Their inputs are tied to tie cells of their own cluster, their outputs are left open, they are placed FIXED and marked don't-touch so that no repair uses them, and the spare flops are kept off the scan chains, since stitching comes before them. How the equivalence, timing and scan checks read them is recorded with the first full pass, and a spare-cell list with locations is a hand-off file.

Timing and power
^^^^^^^^^^^^^^^^

The SDCs and margins are stepping C's, at stepping B's limits (60 ps of hold uncertainty and 0.75 ns of slew). The grid scheme is the same. The run records the power figure against stepping C's, from the same workload activity.

Derivative metal stepping A1
----------------------------

Release 1.3's derivative (A0) reads the same ``ID`` as steppings A, B and C, so software cannot tell it from them. Its first metal stepping, A1, gives it an ID of its own with defined fields (interface, Identification). A1 changes only metal and via masks, on the spare cells that A0 carries, and is signed off as the level ``kosciuszko_lc_a1`` under the derivative's limits. Everything else is A0's: every port, register, reset behaviour and cycle.

The RTL change is ``eco/lc_a1_id.patch`` (the ID value alone) and the test change is ``eco/lc_a1_expected_id.patch`` (the bench's expected ID alone). ``make rtl-lc-a1`` applies both to copies of ``rtl/``, ``rtl_lc/`` and ``tb/`` in ``build/rtl_lc_a1``, which the design description ``eco/kosciuszko_lc_a1.json`` names. The bench itself only grows cases that every level runs, so the runs of A, B, C and A0 stay as released.

Netlist change
^^^^^^^^^^^^^^

Only bits 0 and 4 of the read data differ, and only when ``u_apb.prdata_q`` loads a read of ``ID``. That register loads on the setup edge of an access, loads 0 for a write or a refused access, and holds between accesses (interface, Registers), so the term that sets the two bits must carry the same qualifiers. A term from the bare decode of ``paddr[11:2]`` = 7 would set them on a refused write to ``ID`` and while an idle bus leaves ``paddr`` at 0x01C, and a term taken from another flop's D net fails a register-by-register proof (design review, M1).

In A0's netlist the hold of ``prdata_q`` is merged into each bit's load gate. Bit 30 is loaded by an ``a21o`` whose AND pair is the flop's own Q and the hold select, and whose OR input is ``u_apb._0139_``, buffered to ``net5236``. Bit 27 takes the same net. ``u_apb._0139_`` is the output of the ``and2`` ``u_apb._0802_``, the AND of the bare decode (``u_apb._0105_``) and a term that is 1 only on the setup edge (``psel`` high, ``pready_q`` low) of a read (``pwrite`` low) with the upper address bits zero. So it is the load data of bit 30, after the write and error gating and ahead of the hold. It is 0 outside the setup edge, so OR-ing it at the data pins of bits 0 and 4 equals OR-ing it into their load data ahead of the hold.

Each of the two bits takes a spare NOR2 of its old data-pin net and the term, and a spare inverter from the NOR2 into the flop's D pin. A cluster holds two NOR2 and two inverters, so one cluster serves both bits.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Bit
     - Old data net (driver)
     - NOR2
     - Inverter
     - New nets
   * - 0
     - ``u_apb._0058_`` (``o21ai_1``)
     - ``spare_2_4``
     - ``spare_2_0``
     - ``eco_a1_prdata_0_n``, ``eco_a1_prdata_0_d``
   * - 4
     - ``u_apb._0086_`` (``inv_1``)
     - ``spare_2_5``
     - ``spare_2_1``
     - ``eco_a1_prdata_4_n``, ``eco_a1_prdata_4_d``

The map stage takes all four cells from one cluster, the one with two free NOR2 and two free inverters whose legs to the term's driver, the two flops and their data drivers are shortest in sum. That is cluster 2 at (420.95, 103.75) um, with 320.7 um of legs in all. The read-data flops sit at y = 20 to 50 um, and cluster 2 stands just above the 80 um south band, about 70 um from them, not the 200 to 250 um that the review assumed (M3). A used cell's inputs move off their tie cells and its output is connected. Nothing is added, removed, resized or moved, fill included.

Tap rule
^^^^^^^^

The spares are drive 1 and the ECO may not resize a driver, so every tap is chosen by its slow-corner transition with the new leg, estimated before routing: the routed transition of A0 plus what the leg adds to the net's placement estimate. New nets take the placement estimate alone. The map stage tries each net that carries the term (the term and the nets ahead of its buffers) on the NOR2 inputs, takes the lowest, and then checks every tap driver and every new net against 0.75 ns. A miss would be listed with its figure, and no limit is relaxed. The first build (``make eco-lc-a1``, map stage) gave:

.. list-table::
   :header-rows: 1
   :widths: 30 18 34 18

   * - Net
     - Driver
     - Role
     - Estimate, slow corner
   * - ``net5236``
     - ``buf_1``
     - Term, not taken (routed 0.267 ns)
     - 0.328 ns
   * - ``u_apb._0139_``
     - ``and2_1``
     - Term, taken (routed 0.120 ns)
     - 0.163 ns
   * - ``u_apb._0058_``
     - ``o21ai_1``
     - Old data of bit 0
     - 0.256 ns
   * - ``u_apb._0086_``
     - ``inv_1``
     - Old data of bit 4
     - 0.128 ns
   * - ``eco_a1_prdata_0_n``, ``eco_a1_prdata_4_n``
     - ``nor2_1``
     - New
     - 0.116, 0.111 ns
   * - ``eco_a1_prdata_0_d``, ``eco_a1_prdata_4_d``
     - ``inv_1``
     - New
     - 0.128, 0.104 ns

All meet 0.75 ns. After routing and extraction the same nets reach at most 0.222 ns at the slow corner (``u_apb._0058_``, estimated 0.256 ns), and the paths through the spares have +8.326 ns of setup at the slow corner and +0.345 ns of hold at the fast one, from the changed-net reports of ``make eco-lc-a1`` in the clean build of release 1.4. The change lies in the ``pclk`` domain (20 ns, APB budget 8 ns), and setup, hold (60 ps), slew and every other limit are the derivative's.

Stages
^^^^^^

``make eco-lc-a1`` builds A1 into ``build/flow_lc_a1`` from A0's routed database in ``build/flow_lc_a``. A0 must be the released A0, so its synthesized and routed netlists, DEF and GDS are first held to the digests of release 1.3 (``runs/release_1.3.sha256``, from a clean build of commit ``489957e``, GDS with its time stamps cleared). ``make same-design`` holds A, B, C and A0 to their digests, and ``same-design-a0`` runs before the first A1 stage. The stages are:

- map: the netlist change above, onto the spare cells, with the transition estimates. The wires of every net whose pins changed are taken out.
- route: incremental global route and the detailed router on the open nets, fill, and the router's checks. The first build routed 7 nets and ended with no violation. The tie net ``spare_2_tie_low_0_net`` lost all its loads, and a tie cell keeps no wire. Fill placed no cell, and the stage stops if it places one.
- extract, stream, reports and picture, with the derivative's settings. The picture frames the used spares.

The patched RTL is synthesized as the derivative's was, as the reference of equivalence. The routed A1 netlist of the first build is proved equivalent to it (``make checks-lc-a1``, ``equiv-final``).

Sign-off configuration
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``[frozen]``
     - Setting
   * - ``start``
     - A0's routed DEF
   * - ``keep``
     - ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``, ``outline``
   * - Goals
     - ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` each at most 0

The planted faults are A1's RTL with A0's ID, which must fail the bench, and two netlist faults that rerun the ECO stages in the fault copy and must fail the netlist simulation: the term from the bare decode, and the term OR'd into bit 0 of the ``LAMBDA`` register in the same way (design review, M4).

Masks
^^^^^

The hand-off adds a list of the masks that change, from a layer-by-layer XOR of A0's released GDS (the one held to its digest) and A1's. Only metal and via layers may differ, and the script that writes the list fails when any other layer does.

Derivative speed grade
----------------------

The derivative's workload CTU takes 3,708 of the 3,856 cycles that 1080p60 leaves at 118 MHz, so the RDO engines have little headroom. The speed grade ``kosciuszko_lc_fast`` runs the derivative from the chip's 148.5 MHz video clock (6.734 ns), which gives 4,852 cycles a CTU and needs no core PLL. It is a new layout from synthesis on the derivative's floorplan, signed off under stepping B's limits at the faster clock. Its function is A0's with A1's register set, and it reads ``ID`` 0x4B4D_0120 (interface, Identification). Ports, registers, reset behaviour and the cycle of every port transfer are A1's. The workload figures to hold are A0's 3,708 and 2,066 cycles, against limits of 3,850 and 2,200.

The RTL files that differ from the derivative's stand in ``rtl_lc_fast/``: ``apb_regs``, ``rd_compare``, the new ``booth_multiply`` and the top. The design description is ``design_lc_fast.json``. The RTL, scripts and layouts of steppings A, B and C and of A0 and A1 do not change, and ``make same-design`` holds each of them to its release digests.

Clocks and port budgets
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - ``func``
     - ``shift``
     - Drives
   * - ``clk``
     - 6.734 ns
     - 40 ns
     - Everything but the APB registers
   * - ``pclk``
     - 20 ns
     - 40 ns
     - ``apb_regs`` registers and its side of the crossings

Uncertainty (250 ps setup, 60 ps hold), 5% OCV and the 0.75 ns transition limit are the derivative's. The port budgets stay in nanoseconds, so every port path has 1.74 ns less inside the block than at 118 MHz. The time left inside is the period less the budget and the 250 ps setup uncertainty. The slacks are A0's routed layout timed with the fast grade's SDCs at the slow corner (record Derivative A0 at 6.734 ns, Port paths).

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Side
     - Budget
     - Inside, 8.474 ns
     - Inside, 6.734 ns
     - A0 at 6.734 ns, worst input and output
   * - West
     - 3.8 ns
     - 4.424 ns
     - 2.684 ns
     - +0.307, +1.314 ns
   * - North
     - 4.2 ns
     - 4.024 ns
     - 2.284 ns
     - +0.033, +1.204 ns
   * - East
     - 4.6 ns
     - 3.624 ns
     - 1.884 ns
     - -0.519, -0.014 ns
   * - APB
     - 8 of 20 ns
     - 11.750 ns
     - 11.750 ns
     - +6.885, +10.442 ns

The east side fails on A0's layout. ``dec_ready`` reaches the 64 data registers of the east skid buffer through 14 buffers and inverters, and ``dec_data[24]`` misses by 14 ps. The new layout must place the east skid registers beside the east pins with a short, balanced tree from ``dec_ready``. The north input ``ref_ready`` keeps only +0.033 ns and must not get worse.

SRAM reads
^^^^^^^^^^

The line buffer's SRAMs have the slowest read of the column, 6.42 ns from the clock at the slow corner in the library. On A0's layout the read path sees 6.836 ns at ``u_lb_pix`` and 6.805 ns at ``u_lb_mode``, with the 5% late derate and the load. The early branch leads the register mean by 1.245 ns at ``u_lb_pix``, as planned, and the read still misses by 0.108 ns at 6.734 ns, because the read mux ahead of ``u_xbar.read_q`` adds 0.660 ns. The branch cannot lead further, since the SRAMs' data and mask inputs keep only +0.144 ns of hold at the fast corner with 60 ps. So the read mux must lose about 0.11 ns by sizing and placement, and the clock-tree stage keeps the branch's lead (Layout below). No other SRAM read fails on A0's layout.

Crossings and resets
^^^^^^^^^^^^^^^^^^^^

The crossings between ``clk`` and ``pclk`` and the reset inputs are bounded at 6.5 ns with ``set_max_delay -ignore_clock_latency``, and their hold checks are removed, as at 118 MHz with 8 ns:

- 6.5 ns is under one period of the faster ``clk``, so a synchronizer's first stage sees every change settled within one period.
- A held word (the committed set or the status snapshot) is captured only under a synchronized qualifier, at least two periods of ``clk`` (13.47 ns) after it was launched, so the bound leaves more than a period spare.
- The reset inputs take the same bound. The minimum reset length stays 80 ns (four ``pclk`` periods), which covers two edges of each clock.

On A0's layout the crossings keep +5.388 ns (``clk`` to ``pclk``) and +5.112 ns (``pclk`` to ``clk``), the reset inputs +6.042 and +6.134 ns to their synchronizers, and core-reset recovery +0.471 ns. The shift-mode reset path arrives at 5.620 ns, +0.619 ns inside the bound (record Derivative A0 at 6.734 ns, Resets and crossings).

Area gate and outline
^^^^^^^^^^^^^^^^^^^^^

A0 starts at 55.99% of its 1352.16 x 1731.24 um core, so its outline has almost no room at the specification's 56%. Synthesis at 6.734 ns sizes up the critical cones, and the λ recode adds 24 flops. We therefore check the area right after synthesis and scan swap, in the floorplan stage, and decide the outline there:

- The cells after scan (flops at the size of their scan twins), the SRAMs and the blocked part of the mouth blockages (Layout below) must fill at most 0.560 of A0's core. The figure is held as it stands, not with the floorplan check's tolerance.
- Hold buffers do not count, since they are added after the floorplan.
- Area is recovered in synthesis and scan only, never by removing function.
- If the gate still fails, the core grows in width by the least whole number of sites that brings the start to 0.560. The height stays A0's, because the SRAM column sets it.

The gate decides once and writes its decision to the floorplan log. It is not revised after layout attempts. The first run of the fast grade gave:

.. code-block:: text

   area gate: cells 582704 um2 after scan, mouth blockages 11328 um2, SRAMs 734714 um2, 0.5676 of the 1352.16 x 1731.24 um core against 0.560 (room for 564870 um2 of cells): core grown by 39 sites to 1370.88 um

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - A0
     - Fast grade, first run
   * - Cells after scan
     - 575,954 um2
     - 582,704 um2
   * - Core
     - 1352.16 x 1731.24 um
     - 1370.88 x 1731.24 um (39 sites, 18.72 um wider)
   * - Die
     - 1372.32 x 1753.92 um, 2,406,939 um2
     - 1391.04 x 1753.92 um, 2,439,773 um2

The cells and SRAMs alone fill 0.5628 of A0's core, so the gate fails without the blockages too. Trial t1, A0's RTL synthesized at 6.734 ns, had 580,717 um2 after scan, so most of the growth comes from the shorter period and not from the recode. The recovery attempt is a synthesis of the fast RTL with area as its goal, and its figure stands in ``runs/lc_fast_layout.rst``.

The die goal is the derivative's cost target, at most 2,444,000 um2 (10% below stepping C), and the grown die meets it by 4,227 um2. The pins keep their sides and their order along each side, and the pin script spreads them over the edges of the wider outline. The fast grade is therefore not a drop-in for A0, and the integration notes say so. Its sign-off configuration holds ``ports`` and ``pin_order`` to A0's routed DEF in its ``[frozen]`` table, and leaves out ``outline`` and ``pins``. ``make view-diff-lc-fast`` compares the sides and order of the abstract's pins with A0's (bad input: ``make lef-compare-bad``, A0's abstract with two west pins swapped).

λ recode
^^^^^^^^

The timing of A0's layout at 6.734 ns put every failing endpoint into a cause group (record Derivative A0 at 6.734 ns). Only the group Rate and compare asks for an RTL change. It holds 42 endpoints and the worst path, -0.638 ns: λ·R in stage 1 of ``rd_compare``, about 30 cells from ``u_apb.active_lambda_q`` to ``u_compare.s1_rate_q``, nearly all of them drive 1. The split rate from ``u_cost_skid.out_data_q`` into ``s1_split_q`` (-0.415 ns) goes through the same multiplier. The chain behind stage 1 misses by at most 0.300 ns and is left to synthesis. The other groups (crossbar registers, head queue, fetch control, ports and SRAM reads) lie mostly in wires and drive-1 gates, and are left to the layout.

λ changes only when the core takes a configuration set at a CTU boundary. Its recode is therefore done at the take and registered, and stage 1 multiplies from registered digits:

- ``apb_regs`` holds ``lambda_digits_q``, the radix-4 Booth digits 0 to 7 of λ in 24 flops, three bits a digit (negative, two, one). Digit 8 of an unsigned 16-bit value is λ[15] itself, which comes from ``active_lambda_q``.
- The digits load with ``active_lambda_q`` on the take, from the same held word, and at the core reset with the digits of the default λ (64). No cost after a reset is weighed with an unknown recode.
- ``rd_compare`` forms λ·R (16-bit R) and λ·Rs (12-bit Rs) in two ``booth_multiply`` instances. Each digit selects the multiplicand or twice it, and a negative digit inverts it and adds 1 at the digit's weight. The products load ``s1_rate_q`` and ``s1_split_q`` as before.

The products are registered on the same edge as in A0, so no port transfer moves, and the decision path keeps its edges and the limit of 7. No register read changes: ``ACTIVE_LAMBDA`` and ``STATUS`` still read ``active_lambda_q``, and the digits are not readable. The recode gates lie on the crossing from the held set, which stays still during its handshake and is bounded at 6.5 ns like the rest of the capture.

The bench cannot grow cases in this job, so the change is covered by its own checks:

- ``make lc-fast-recode-proof``, a k-induction proof that the digit registers hold the recode of the active λ in every cycle after the first core reset, with every input of the register block free and a reference recode written from the digit table.
- ``make lc-fast-products``, an exhaustive simulation of both products from the registered digits, for every λ with every R (2^32 pairs, which include every pair of λ and Rs).
- An assertion in ``rd_compare`` that both products equal the plain products of λ whenever a cost is taken, which the bench evaluates at every cost that it sends.

The planted fault ``tests/cases/lc_fast_recode_not_reloaded.patch`` leaves the digits unloaded at a take. It must fail the proof (``make lc-fast-recode-proof-bad``) and the bench through the assertion (``make lc-fast-recode-bench-bad`` and the fault entry of the sign-off configuration). ``make lc-fast-products-bad`` inverts a negative digit's multiple one bit short and must fail the product check. The testbench notes give the detail.

Layout
^^^^^^

The fast grade uses the derivative's flow and floorplan with a settings overlay of its own (``flow/settings_lc_fast.tcl`` after ``flow/settings_lc.tcl``) and its own SDCs from the first stage. ``make lc-fast-route`` builds it into ``build/flow_lc_fast``, and ``make lc-fast-final`` takes the routed layout through stepping B's ECO stages into ``build/flow_lc_fast_eco``, which repair the last setup, slew and hold misses on extracted parasitics. Spare cells are placed as in A0, and the fast grade has its own spare list. Two findings on A0 are fixed at their cause.

Hold repair. 945 of A0's 997 hold buffers were placed at global routing, because the global-route estimate of the SRAM branch and the upper levels of the register tree was far longer than the routed clock. On A0's final layout only 16 of them were needed for the limit itself (record Derivative first full pass, Hold buffers). The fast grade repairs hold at global routing to the 60 ps uncertainty alone, and the ECO stage adds a margin of 0.03 ns after detailed routing, on extracted parasitics, where the SRAM branch has its routed length.

The clock-tree stage used the same hold margin as its target for the SRAM inputs, and a margin of 0 would shorten the branch's lead. After the clock tree, trial t1 (hold margin 0, no margin of its own for the branch) led by 0.967 ns at the slow corner, against A0's 1.269 ns at the same stage (record Derivative floorplan trials), and the line buffer's read was its worst endpoint after repair. The branch therefore keeps a margin of its own, 0.1 ns at the SRAM inputs (``sram_offset_margin``). In the released layout the SRAM branch kept its estimate at global routing (0.40 to 0.46 ns at the fast corner, against 0.40 to 0.49 ns after the tree), 457 hold buffers went in at global routing against A0's 945, and the ECO stage found the margin met on the extracted layout and added none. ``make checks-lc-fast`` counts 508 hold buffers in all, 0.53% of cell area, against A0's 997.

Channel mouths. A0 started detailed routing with 1,195 tracks of global-route overflow after repair, 798 of them at the channel mouths (318, 211 and 194 at d0 to d2) and 397 elsewhere (record Derivative floorplan trials). The mouths cannot widen inside A0's height, because the column stands 1,648.2 um in the 1,731.24 um core and the 79.4 um band under it holds the east pins. The mouths of d0 to d3 therefore get partial placement blockages, 60 um west of the column over each channel at 50% density, and the blocked half of their area counts in the area gate. Trial t1 blocked only d0 to d2, and the overflow moved into the d3 mouth.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10 10 10 11 11

   * - Global route after repair, tracks
     - d3
     - d2
     - d1
     - d0
     - Line buffer
     - Set buffer
     - Elsewhere
     - All
   * - A0
     - 52
     - 194
     - 211
     - 318
     - 0
     - 23
     - 397
     - 1,195
   * - Trial t1 (A0's RTL, blockages at d0 to d2)
     - 134
     - 138
     - 131
     - 154
     - 5
     - 5
     - 912
     - 1,479
   * - Fast grade as released (blockages at d0 to d3)
     - 55
     - 60
     - 170
     - 221
     - 1
     - 9
     - 1,043
     - 1,559

The mouths fell from 798 to 567 tracks in t1, while the overflow elsewhere grew from 397 to 912. The congestion map of t1 put about 600 of those tracks in the east die margin, the strip beside the SRAM column between the core's east edge and the die edge, on Metal2 and Metal4. They are clock-tree nets and buffered nets that run between channels around the column's east side. Most of the rest lay at the channels' west ends (x 600 to 700 um) on Metal3 and Metal5. Experiments at global route only, on t1's clock-tree database, gave the figures below. The flow's layer adjustments are 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Global route of t1's clock-tree database
     - Overflow, tracks
   * - As t1
     - 1,488
   * - The strip relieved
     - 1,520, moved to x 500 to 600 um and the west die margin
   * - Layer adjustments Metal2 0.5, Metal3 0.4
     - 716
   * - Layer adjustments Metal2 0.55, Metal3 0.45, Metal4 and Metal5 0.1
     - 761

A lower adjustment counts more of each layer's tracks as free, so it lowers the figure without moving a wire, and we kept the flow's adjustments. Relieving the east die margin only moved its wires to the west of the column. We found no remedy for the overflow outside the mouths, and it stays open. The released layout started detailed routing with 1,559 tracks of overflow, 516 at the mouths (55, 60, 170 and 221 at d3 to d0) and 1,043 elsewhere, against A0's 1,195, and its router ended with no violation (``runs/lc_fast_layout.rst``).

Power
^^^^^

The workload's power at 148.5 MHz is held to A0's energy a cycle: 28.66 mW x 148.5/118 = 36.07 mW. Leakage is 0.010 mW of A0's 28.66 mW in sign-off's report of A0 at the typical corner, so scaling the whole figure moves the limit by less than 0.003 mW. ``make power-lc-fast`` reads both figures from sign-off's power reports of the same workload, mode and corner, and fails above the scaled limit. Its bad input (``make power-lc-fast-bad``) is a report 0.01 mW over the limit that its own reference gives, and a report without a power figure.

The first full run drew 36.42 mW. Sign-off's instance table put the excess in the clock tree, 10.09 mW against A0's 9.69 mW scaled to 148.5 MHz, because the tree builder had driven 511 leaf clusters with ``sg13g2_buf_4`` where A0's used ``sg13g2_buf_2``. The fast settings name ``sg13g2_buf_2`` as the leaf cell (``clock_leaf_buffer``), and the released layout draws 34.29 mW, 8.09 mW of it in the clock tree.

Results
^^^^^^^

The fast grade's layout figures (timing at each stage, overflow at global route, hold buffers, power and sign-off) are recorded in ``runs/lc_fast_layout.rst``.

Derivative low-power grade
--------------------------

The speed grade takes 231 pJ a cycle against A0's 243 pJ, so the derivative's energy a cycle is not fixed by its function. The low-power grade ``kosciuszko_lc_lp`` is A1's function at 118 MHz (8.474 ns) on A0's outline and pins, so it drops into A0's place in the chip, and it holds the workload's power to at most 26.4 mW at the typical corner. It reads ``ID`` 0x4B4D_0130 (interface, Identification). Ports, registers, reset behaviour and the cycle of every port transfer are A1's, and the workload figures to hold are A0's 3,708 and 2,066 cycles, against limits of 3,850 and 2,200. It is a new layout from synthesis, signed off under the derivative's limits.

The RTL files that differ from the derivative's stand in ``rtl_lc_lp/``: ``merge_xbar`` and ``skid_buffer`` with their clock gates, the top, which takes ``scan_en`` to the four skid buffers, and ``apb_regs`` with the new ``ID``. The design description is ``design_lc_lp.json``. The RTL, scripts and layouts of steppings A, B and C, of A0 and A1 and of the speed grade do not change, and ``make same-design`` holds each of them to its release digests, the speed grade to those of release 1.5.

Clocks, uncertainty, OCV, the 0.75 ns transition limit, the 8 ns bound on the crossings and reset inputs and the port budgets are A0's, and so is the structure of the SDCs. The enable of every clock gate is timed at the gate's latch by the library's setup and hold checks against the gate's own clock pin, and no exception reaches it.

Power budget
^^^^^^^^^^^^

The limit is 8% under A0, 0.92 x 28.66 mW = 26.37 mW, rounded to 26.4 mW. At 8.474 ns that is 224 pJ a cycle against A0's 243 pJ, so the grade must save 2.26 mW, or 19.2 pJ a cycle.

Before any change we broke A0's released layout down by group on the workload run at the typical corner, measured the load rate of every register bank on A0's RTL, and compared A0's clock tree with the speed grade's (record Derivative A0 power by group). The groups add to sign-off's own figure exactly. The switching power of a net is booked to its driver, so the tree's group holds the clock wires and the capacitance of every register clock pin.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group (record Derivative A0 power by group, Breakdown)
     - A0 (mW)
     - A0 (pJ/cycle)
     - Speed grade (mW)
     - Speed grade (pJ/cycle)
   * - Clock tree buffers and clock wires
     - 7.663
     - 64.93
     - 8.040
     - 54.14
   * - Clock gates and their gated nets
     - 0.040
     - 0.34
     - 0.050
     - 0.34
   * - Register clock pins (internal)
     - 16.262
     - 137.80
     - 20.372
     - 137.19
   * - Register data (internal, Q nets, leakage)
     - -0.165
     - -1.40
     - -0.195
     - -1.31
   * - Logic
     - 3.334
     - 28.25
     - 4.150
     - 27.94
   * - Hold buffers
     - 0.066
     - 0.56
     - 0.043
     - 0.29
   * - SRAMs
     - 1.464
     - 12.40
     - 1.832
     - 12.33
   * - Total
     - 28.662
     - 242.89
     - 34.293
     - 230.93

The register data share is slightly negative because the timer weighs the clock-pin tables with D and Q taken as independent. The register clock pins take 57% of A0's power. An ungated ``clk`` register draws 5.07 uW at its clock pin with its data still, 43 fJ a cycle in sign-off's model, where the library's clock-pin tables alone give about 21.5 fJ. Sign-off judges the limit with that model, so the budget uses it. A gated bank then saves its clock-pin power in the cycles in which its enable is low, less about 2 uW for each gate (A0's 19 gates draw 0.040 mW). For a bank of ``n`` flops whose enable is high in a share ``e`` of the cycles, that is ``n`` x 5.07 uW x (1 - ``e``) - 2 uW.

The tree comparison found the cause of the speed grade's lower tree. A0's tree builder chose its own leaf buffers and made 1,566 leaves, 208 of them drive 4 or 8, at 3.5 registers a leaf. The speed grade names drive 2 as the leaf cell, and its builder made 1,326 leaves, all drive 2, at 4.2 registers a leaf. The register tree spends 61.00 pJ a cycle in A0 and 50.82 pJ in the speed grade, while the clock wire differs by 3% (162 against 157 mm).

.. list-table::
   :header-rows: 1
   :widths: 45 12 43

   * - Change (record Derivative A0 power by group, Budget)
     - Saving (mW)
     - Basis
   * - Register tree with drive-2 leaves
     - 1.202
     - 61.00 against 50.82 pJ a cycle
   * - SRAM branch and offset delay buffers
     - 0.021
     - 2.57 against 2.40 pJ a cycle
   * - Hold buffers at the limit
     - 0.031
     - A0's 997 draw 0.066 mW, the speed grade's 508 draw 0.034 mW at 118 MHz
   * - Downsizing
     - 0.060
     - 1.8% of logic's 3.334 mW
   * - 34 clock gates (Clock gates below)
     - 7.835
     - Clock-pin power of each bank and its enable share
   * - Total
     - 9.150
     - Against the 2.26 mW needed

The gates alone cover the 2.26 mW three times over in sign-off's model. If a clock pin cost only the library table's 21.5 fJ a cycle, they would save about half as much, which still covers it. The estimate leaves out the tree's own share, since about 1,700 register clock pins leave the free-running leaf nets for the gates' outputs. Hold buffers and downsizing are worth under 0.1 mW together.

Clock gates
^^^^^^^^^^^

A gate goes on a register bank that the breakdown shows clocked in every cycle but loaded in few. The crossbar's pin rows are the main case. A whole array changes in about half the cycles, but each memory's row loads in 0.01% to 12% of them, so each memory gets its own gate for each row. The skid register of each port's skid buffer takes every accepted word, and the cost and east ports accept a word in few cycles. Every gate is the ``clock_gate`` wrapper (``sg13g2_slgcp_1``), with its test enable from ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 22 24 16

   * - Bank (record Derivative A0 power by group, Load rates)
     - Gates
     - Flops
     - Enable
     - Load, enable share, clock-pin power
     - Saving (mW)
   * - ``u_xbar.read_q[*]``
     - 10
     - 640
     - ``read_flag_q`` of the memory
     - 0.4339, 0.0568, 3.244 mW
     - 3.039
   * - ``u_xbar.data_q[*]`` and ``byte_enable_q[*]``
     - 10
     - 684
     - A write or a candidate write to the memory
     - 0.5331 and 0.1135, 0.0533, 3.466 mW
     - 3.253
   * - ``u_xbar.address_q[*]``
     - 10
     - 66
     - Any access to the memory
     - 0.7873, 0.1101, 0.334 mW
     - 0.279
   * - ``u_ref_skid.skid_data_q``
     - 1
     - 129
     - ``in_fire``
     - 0.3458, 0.3524, 0.654 mW
     - 0.422
   * - ``u_cand_skid.skid_data_q``
     - 1
     - 72
     - ``in_fire``
     - 0.4045, 0.4045, 0.365 mW
     - 0.215
   * - ``u_cost_skid.skid_data_q``
     - 1
     - 62
     - ``in_fire``
     - 0.0224, 0.0224, 0.314 mW
     - 0.305
   * - ``u_dec_skid.skid_data_q``
     - 1
     - 64
     - ``in_fire``
     - 0.0003, 0.0003, 0.325 mW
     - 0.323

The record gives the four skid gates as one line of 1.264 mW, and the savings of each above follow from its figures by the rule of Power budget. The load of a whole array is higher than its enable share, because the arrays' rows load at different times. A row's own load rate can also be lower than its enable share, since a load may write the value that the row already holds.

The rules for the gates:

- Each gated bank loads on every edge of its gated clock, in place of the hold multiplexer in front of each flop. Its enable is exactly the load condition of A1's RTL, so the bank holds whenever A1's bank holds.
- No SRAM clock pin is gated. An idle SRAM with its enables low draws no internal energy at its clock pin, and the flow's SRAM branch reconnects every SRAM clock pin. SRAM access energy is fixed by the function.
- No gate changes a port transfer, a register read or a reset value. The skid registers keep their asynchronous reset, and the pin-row registers still have none.
- ``scan_en`` holds every gate open, so the gated banks shift on every edge like the rest of their chains.

The read gates take a registered enable. The write and address gates take the crossbar's hit terms, which arrive through the arbitration of each port in the same cycle. The head queue's slots and the start words were already gated in A0.

Several banks that we left ungated are also clocked in every cycle and rarely load, among them the output registers of the east and cost skid buffers, ``u_apb.held_status_q`` and ``snapshot_q``, ``u_xbar.corner_q`` and ``u_walk.crossing_q``, 1.5 mW at their clock pins together. A gate on an output register must keep its word held while the port is idle, which the bench does not see on the workload. The 34 gates cover the budget without any of them.

Area freed. Each gated bit drops an 18.1 um2 hold multiplexer, and each gate costs about 31 um2. The 1,717 gated bits therefore free 1,717 x 18.1 - 34 x 31 = 30,024 um2, about 5% of A0's cells after scan.

Proof against A1
^^^^^^^^^^^^^^^^

The sign-off command compares the netlists with the low-power RTL itself, and the bench is locked. Neither would notice a gate whose enable misses one of A1's load conditions in a case that no run reaches, such as the merge's port hold, which the review found no run to exercise (design review, P4). The low-power RTL is therefore proved equal to A1's RTL, which is the derivative's RTL with ``eco/lc_a1_id.patch``. ``apb_regs`` differs from A1's in the ``ID`` value alone and the top only in the ``scan_en`` connections of the skid buffers, so the proof needs to cover only the two gated units, ``merge_xbar`` and ``skid_buffer``, in functional mode (``scan_en`` low).

The proof is ``make lc-lp-proof``. A1's unit and the low-power unit run side by side in a miter from the same free inputs, with the kit's clock gate model on the clock and ``scan_en`` low, and k-induction in SymbiYosys proves them equal. It must show that every register of each gated unit and every output equals A1's in every cycle from reset on, with the registers that have no reset starting equal. The gated banks in scan shift are left to the scan shift simulation.

Each gated unit has a planted fault that drops one load condition from a gate's enable, and the proof and the bench must both fail on it:

- ``tests/cases/lc_lp_data_without_candidate.patch``: the data gate of each pin row opens on a merge write only, so a candidate write reaches its SRAM with stale data.
- ``tests/cases/lc_lp_skid_stalled_load.patch``: the skid gate opens only while the output register is free, so a word accepted while the output waits is replaced by a stale one.

Area gate
^^^^^^^^^

The grade must keep A0's outline, so the area gate of the speed grade stops the floorplan stage on a miss instead of growing the core. A0's core is 1352.16 x 1731.24 um = 2,340,913 um2, and at 0.560 of it, less the SRAMs' 734,714 um2, the cells after scan and the blocked part of the mouth blockages may take 576,198 um2. A0's own cells took 575,954 um2 of that, so every um2 for the blockages must come from the gates.

- The settings name A0's core as the gate (``gate_core``) and set ``gate_outline_fixed``. A start above 0.560 then ends the floorplan stage with the error ``area gate missed``, and the outline never grows.
- Its bad input is ``make lc-lp-area-gate-stop-bad``. It runs the floorplan stage on the grade's synthesis with full blockages 400 um west of the d0 to d2 mouths (about 113,000 um2), which must end the stage with that error before a floorplan is written.
- The area check of the grade (``make lc-lp-area-gate``) also fails when the settings leave the outline free to grow, and its bad inputs include such settings (``make lc-lp-area-gate-bad``).
- As in the speed grade, hold buffers do not count, and area is recovered in synthesis and scan only.

The first synthesis gave 548,422 um2 of cells after scan, 27,532 um2 under A0 and close to the 30,024 um2 that the gates were estimated to free. That leaves 27,776 um2 for the blockages. The first floorplan run logged:

.. code-block:: text

   area gate: cells 548422 um2 after scan, mouth blockages 8496 um2, SRAMs 734714 um2, 0.5518 of the 1352.16 x 1731.24 um core against 0.560 (room for 567702 um2 of cells): outline kept

The layout that is signed off keeps these blockages, 8,496 um2 of the 27,776 um2 left. Larger ones (90 um at 30%, 17,810 um2) did not lower the overflow.

Start of the core. The requirements' 56% sizes an outline from the level's own cells, and it is the most that we place beside the SRAM strips. A0's outline was sized that way, to A0's cells. The gates free 27,532 um2 of cells, so the grade starts at 54.8% of A0's core, 55.2% with the mouth blockages. A core sized to the grade's own cells at 56% would be about 1.5% smaller, but every pin of the block would move in the chip, which the drop-in exists to avoid. A level that keeps another level's outline is therefore held to 56% as a ceiling, through the area gate, and its start is reported rather than held to the band below it. The grade's outline check (``make lc-lp-outline-check``) reads A0's outline from A0's floorplan and requires the grade's floorplan and routed layout to equal it exactly, and it requires the start, with the mouth blockages, to be at most 0.560 of that core. Its bad inputs (``make lc-lp-outline-check-bad``) add 1,000 unplaced flops, which take the start to 0.583, and widen the core and die by one site. Each must be caught.

Layout
^^^^^^

The grade uses the derivative's flow and floorplan with a settings overlay of its own (``flow/settings_lc_lp.tcl`` after ``flow/settings_lc.tcl``) and its own SDCs from the first stage. ``make lc-lp-route`` builds it into ``build/flow_lc_lp``, and ``make lc-lp-final`` takes the routed layout through stepping B's ECO stages into ``build/flow_lc_lp_eco``. Spare cells are placed as in A0.

Hold and power recovery. Hold is repaired to the 60 ps limit alone at global routing, and the ECO stage adds a margin of 0.03 ns on the extracted layout, as in the speed grade, which carries 508 hold buffers against A0's 997. The SRAM branch keeps its own margin of 0.1 ns at the SRAM inputs. The ECO stage then recovers power with setup held non-negative (``flow/eco_repair.tcl``, POWER RECOVERY):

- Each hold buffer that the flow placed is taken out in turn, and stays out only while hold at both corners keeps the margin (or the worst slack found before the stage) and setup stays non-negative. Otherwise it goes back under its own name and place. The removed buffer's net keeps no parasitics of its removed part, so its data comes earlier than it will once routed, which errs on the side of hold.
- Cells off the critical paths are then downsized with a setup margin of 0.5 ns, and hold is repaired again where that took it under the margin.
- The stage's own power figures use an input activity of 0.1, so they only rank the changes. The workload figure comes from sign-off.

The layout record counts the hold buffers removed and the cells downsized. Both are worth under 0.1 mW in the budget.

Register tree. The leaves are ``sg13g2_buf_2`` (``clock_leaf_buffer``), as in the speed grade. That setting alone gives the 1.2 mW of the tree in the budget. The tree is also built from the data flow through the channels. With channel feeds set (``channel_feed_buffer``), the clock tree stage looks at every net of the register tree once it is built. A net whose loads stand in two channels of facing pairs, or in a channel other than its driver's, gets a feed buffer just west of the column at the mouth of each such channel, for the loads inside it. The tree then reaches each channel through its mouth, and no branch joins two channels round the column's east end. ``make lc-lp-clock-channels`` fails on any clock net whose loads lie in two channels.

Channel mouths. Detailed routing starts with no global-route overflow. The outline and the column are A0's, so A0's 1,195 tracks are the starting figure, 798 of them at the mouths (318, 211 and 194 at d0 to d2) and 397 elsewhere. The speed grade's record shows that moving the wires between channels west of the column only moves them to the mouths (1,488 to 1,520 tracks, and 1,181 to 1,334), so that remedy is not tried again. The remedy is:

- partial placement blockages at the d0 to d2 mouths, 60 um west of the column over each channel at 50% density, paid for from the area that gating frees and counted in the area gate;
- the channels held to 10% placement density, a third of A0's, so that the logic that serves the SRAM pins stays west of the mouths;
- the east die margin left open to data nets;
- the clock branches that joined two channels round the column's east end removed by the channel feeds.

The combination is judged with ``make lc-lp-mouth-overflow`` and the congestion map at global route, before any detailed route. A miss after three different attempts is listed with its figure and cause. The layout record (Low-power grade layout, Overflow) gives the figures of each attempt. The last left 914 tracks, 566 of them at the mouths, under A0's 1,195 but not zero, and the miss is listed as open.

Power
^^^^^

Sign-off's workload run at the typical corner holds the grade to 26.4 mW through the goal on ``power_mw``. It is the same six-CTU workload run at the SDC period that gave A0's 28.66 mW, and it counts the gated clocks. The layout record gives the released layout's breakdown by the groups above beside A0's, and its energy a cycle beside A0's 243 pJ and the speed grade's 231 pJ.

Results
^^^^^^^

The grade's layout figures (the area gate, overflow at global route, timing, hold buffers, power recovery and power) are in the layout record (Low-power grade layout).
