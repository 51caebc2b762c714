Kosciuszko-MD interface
=======================

Kosciuszko-MD decides the coding-unit (CU) quadtree of each 64x64 coding tree unit (CTU) of an HEVC Main encoder and keeps the neighbour state that the decision needs. The RDO engines to the west evaluate CUs, the engines take reference sets from the north side, and one decision word per CTU leaves on the east side. This document specifies everything that can be seen at the ports and registers. It is the reference for the testbench and the reference model in ``model/``.

All sizes are in luma samples unless stated. Samples are 8 bits, chroma is 4:2:0.

The low-cost derivative (``kosciuszko_lc``) is stepping C at its ports and registers: the same ports and port order, the same rules, the same register map and the same throughput figures. Wherever this document names stepping C, it holds for the derivative too. Only its outline, pin positions and port timing differ, which the integration notes give. Under north backpressure the cycles in which the beats of a set are offered may differ from stepping C's, but never their order or contents.

The derivative's first metal stepping, A1 (``kosciuszko_lc_a1``), is the derivative at its ports and registers in every respect but the value of ``ID`` (Identification).

The derivative's speed grade (``kosciuszko_lc_fast``) is A1 at its ports and registers in every respect but the value of ``ID`` (Identification), and it runs ``clk`` at up to 148.5 MHz. Every transfer at its ports takes the same cycle as in A1, so every figure of this document that is counted in cycles holds for it unchanged.

The derivative's low-power grade (``kosciuszko_lc_lp``) is A1 at its ports and registers in every respect but the value of ``ID`` (Identification). It runs ``clk`` at 118 MHz, and every transfer at its ports takes the same cycle as in A1. Its clock gates change no port transfer, register read or reset value.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 118 MHz (up to 148.5 MHz in the derivative's speed grade)
   * - ``rst_n``
     - in
     - 
     - Core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 
     - APB reset, active low, asserted asynchronously
   * - ``cand_valid``, ``cand_ready``
     - in, out
     - clk
     - Candidate word handshake
   * - ``cand_data[63:0]``
     - in
     - clk
     - One word of the unsplit candidate's coding state
   * - ``cand_word[5:0]``
     - in
     - clk
     - Word address of ``cand_data`` in the copy word map
   * - ``cand_last``
     - in
     - clk
     - Marks the last candidate word of a CU
   * - ``cost_valid``, ``cost_ready``
     - in, out
     - clk
     - Cost handshake
   * - ``cost_data[63:0]``
     - in
     - clk
     - Distortion, rate, split-flag rate and depth tag of the unsplit candidate
   * - ``ref_valid``, ``ref_ready``
     - out, in
     - clk
     - Reference-set beat handshake
   * - ``ref_data[127:0]``
     - out
     - clk
     - One beat of a reference set
   * - ``ref_last``
     - out
     - clk
     - Marks the last beat of a set
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - clk
     - Decision handshake
   * - ``dec_data[63:0]``
     - out
     - clk
     - Final decision word of one CTU
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - pclk
     - APB control
   * - ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     - pclk
     - APB address and write data
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - APB read data, ready and error
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - Scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 
     - Scan chains 0 to 15 (``clk`` flops) and 16 (``pclk`` flops)

Every output is driven straight from a register. Every handshake follows the usual rule: a transfer happens on a rising edge where valid and ready are both high, and a valid, once raised, holds its data until the transfer. The block never waits for a ready before it raises a valid. It may hold a ready low for any number of cycles.

Coding units and visit order
----------------------------

The picture is ``width`` by ``height`` luma samples, both multiples of 8, taken from the active configuration. It holds ``ceil(width/64)`` by ``ceil(height/64)`` CTUs, coded in raster order. The first CTU of a picture is CTU (0, 0), and the CTU after the last one of a picture is CTU (0, 0) of the next picture.

Inside a CTU the nodes of the quadtree are visited depth first in Z-order: a node, then its four children in the order top-left, top-right, bottom-left, bottom-right (quadrants 0 to 3). Depth 0 is the 64x64 node, depth 3 the 8x8 nodes, and a node of depth ``d`` has size ``S = 64 >> d``. Each node is one of three kinds:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Kind
     - Condition (``x``, ``y`` its top-left luma position in the picture)
     - Treatment
   * - inside
     - ``x + S <= width`` and ``y + S <= height``
     - Evaluated: the block sends its reference set, the engines return its candidate words and its cost. Its children are visited unless ``d = 3``.
   * - crossing
     - inside the picture at ``(x, y)`` but not inside
     - Split without evaluation: no set, no candidate, no cost. Its children are visited.
   * - outside
     - ``x >= width`` or ``y >= height``
     - Skipped with all its descendants.

A depth-3 node is never crossing, because the picture sizes are multiples of 8. The evaluated CUs of a fully inside CTU number 85.

For every evaluated CU the block sends exactly one reference set, and the engines return candidate words and then one cost word, in visit order. The block never accepts candidate words or a cost for a CU before it has sent that CU's set in full.

Every CU sends at least one candidate word, and its last word carries ``cand_last``. The two west channels are independent handshakes, so the engines may offer the cost before, with or after the last word. The block orders them as follows.

- Stepping C accepts a cost only from the edge after the transfer of its CU's ``cand_last`` word. ``cost_ready`` is low until then, and it is never high in the same cycle as ``cand_ready``. An early cost only waits. No ``cand_valid`` may depend on ``cost_ready``.
- Steppings A and B hold ``cost_ready`` high during the candidate phase. A cost offered while its CU's last word waits is then accepted first (Malformed input), and a cost transferred on the same edge as its CU's last word closes its chain one edge late, 8 edges after the cost against the limit of 7. Both are errata of these steppings. Engines for them must offer the cost only after the last word has been transferred.

A set may leave before the previous CU's cost has arrived only when its CU is the first child (quadrant 0) of the previous CU, because its contents cannot depend on that cost. Engines must therefore keep ``ref_ready`` independent of their own progress or accept at least one set ahead.

These rules are judged on the transfers at the ports:

- A set counts as offered in the cycle in which ``ref_valid`` rises for its first beat, and the rule above on a set that leaves before the previous CU's cost is judged there.
- Stepping C's rule on the cost is judged on the transfers. A ``cost_ready`` that is high while no cost is offered changes nothing at the port and is allowed.
- A cost and the next CU's first candidate word transferred on the same edge are in order.

Decision rule
-------------

For an evaluated CU the block computes the unsplit cost

``J = D + lambda * R``

with ``D``, ``R`` and the split-flag rate ``Rs`` from its cost word and ``lambda`` from the active configuration. All arithmetic is exact unsigned integer arithmetic. ``R`` includes the rate of ``split_cu_flag = 0`` wherever that flag is coded, so no term for it is added. When a node closes, its split cost is

``Jsplit = lambda * Rs + sum of the final costs of its inside children``

and split wins only when ``Jsplit < J``; a tie keeps the node unsplit. The final cost of a node is ``J`` when it stays unsplit, ``Jsplit`` when split wins, and the final cost of a depth-3 node is its ``J``. A crossing node is split, its ``Rs`` and costs are not used, and its parent is also crossing.

A node closes when its last child that is not outside closes, and a depth-3 node closes when its cost is accepted. The CTU closes with its 64x64 node.

Candidate words
---------------

The engines send the unsplit candidate's state as 64-bit words, each with its address in the copy word map below on ``cand_word``, in any order, ending with ``cand_last``. A word sent twice keeps the later value. Words at addresses that the CU size does not use have no effect. Words of the map that a CU does not send are undefined in later sets. Bytes and records that the size does not use inside a used word (Cb and Cr bytes 4 to 7 and the upper record of words 32 and 36 at ``S = 8``) are ignored.

Word map for a CU of size ``S`` (``n = S/8``, chroma size ``S/2``):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Words
     - Contents
   * - 0 to n-1
     - Luma bottom row: word ``k``, byte ``j`` is the sample at column ``8k + j``
   * - 8 to 8+n-1
     - Luma right column: word ``8 + k``, byte ``j`` is the sample at row ``8k + j``
   * - 16 up to 19
     - Cb bottom row, 8 samples a word as above (``S = 8``: 4 samples in bytes 0 to 3 of word 16)
   * - 20 up to 23
     - Cb right column
   * - 24 up to 27
     - Cr bottom row
   * - 28 up to 31
     - Cr right column
   * - 32 up to 35
     - Mode records of the bottom-row 8x8 units, 32 bits each: unit ``i`` in word ``32 + i/2``, bits ``[32(i mod 2) + 31 : 32(i mod 2)]``
   * - 36 up to 39
     - Mode records of the right-column units, top to bottom, packed the same way
   * - 40 to 47
     - The 64 CABAC context states after the CU, context ``c`` in byte ``c mod 8`` of word ``40 + c/8``
   * - 48
     - Coder state after the CU
   * - 49 to 63
     - Not used

The bottom-right luma, Cb and Cr samples, and the bottom-right unit's mode record, appear both in the bottom row and in the right column. The engines must send equal values in both places. Where they differ, the block may use either. The block does not interpret mode records, context states or the coder state.

Cost word
---------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 31:0
     - ``D``, distortion of the unsplit candidate
   * - 47:32
     - ``R``, rate of the unsplit candidate, including ``split_cu_flag = 0`` where coded
   * - 59:48
     - ``Rs``, rate of ``split_cu_flag = 1`` for this CU; ignored at depth 3
   * - 61:60
     - Depth tag, the CU's depth
   * - 63:62
     - Reserved, ignored

Reference sets
--------------

A set for a CU of size ``N`` at luma position ``(x0, y0)`` is a stream of 128-bit beats with ``ref_last`` on the final one. Each beat carries two 64-bit lanes: lane ``2b`` in bits 63:0 of beat ``b`` of a section and lane ``2b + 1`` in bits 127:64. Sections start on a beat boundary. Unused lanes, bytes (bytes 1 to 7 of a corner lane), records and availability bits are zero.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Section
     - Beats
     - Contents
   * - Header
     - 1
     - Lane 0: the header fields below. Lane 1: the coder state the CU starts from.
   * - Contexts
     - 4
     - The 64 context states the CU starts from, as words 40 to 47 of the word map, in lanes 0 to 7
   * - Luma
     - ``N/4 + 1``
     - ``N/2 + 1`` lanes of neighbour samples in scan order
   * - Cb
     - ``N/8 + 1``
     - ``N/4 + 1`` lanes
   * - Cr
     - ``N/8 + 1``
     - ``N/4 + 1`` lanes
   * - Modes
     - ``ceil((N/2 + 1)/4)``
     - ``N/2 + 1`` mode records, four a beat, record ``i`` in bits ``[32(i mod 4) + 31 : 32(i mod 4)]``

A set is 14, 19, 29 or 49 beats long for ``N`` = 8, 16, 32 or 64.

Header lane:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 1:0
     - Depth
   * - 4:2
     - ``x0`` within the CTU, in 8-sample units
   * - 7:5
     - ``y0`` within the CTU, in 8-sample units
   * - 12:8
     - CTU column
   * - 17:13
     - CTU row
   * - 18
     - Picture start: the CU's top-left corner is the top-left corner of the picture
   * - 51:19
     - Availability of the ``N/2 + 1`` neighbour units, bit ``19 + u`` for unit ``u`` in scan order
   * - 63:52
     - Zero

Neighbour units and scan order. The neighbour samples of a CU are those of HEVC intra prediction for a block of size ``N``: the left column ``p[-1][y]`` for ``y = 2N-1`` down to 0, the corner ``p[-1][-1]``, and the row above ``p[x][-1]`` for ``x = 0`` to ``2N-1``, in that order (the scan order). They form ``N/2 + 1`` units: ``N/4`` units of 8 left samples from the bottom up, the corner, then ``N/4`` units of 8 samples above from left to right. For chroma the same units hold 4 samples (and the corner one), and for mode records each unit is one 8x8 unit's record.

In the luma section, lane ``u`` holds unit ``u``: for a left unit, byte ``j`` is the ``j``-th sample of the unit in scan order (so byte 0 is the lowest), the corner lane holds the corner sample in byte 0, and for an above unit byte ``j`` is ``p[8k + j][-1]``. The chroma sections hold two units a lane: left units in lanes ``0`` to ``N/8 - 1`` (unit ``2l`` in bytes 0 to 3, unit ``2l + 1`` in bytes 4 to 7, each in scan order), the corner in byte 0 of lane ``N/8``, and the above units in the lanes after it in the same way (above unit ``k``, counted from 0, in lane ``N/8 + 1 + k/2``, bytes ``4(k mod 2)`` to ``4(k mod 2) + 3``). The modes section holds record ``u`` for unit ``u``.

Availability. A unit whose top-left luma sample is at ``(px, py)`` is available when ``0 <= px < width``, ``0 <= py < height``, and the unit comes before the CU in coding order: it lies in an earlier CTU in raster order, or in the same CTU and earlier in Z-order than the CU's top-left 8x8 unit.

Sample values. An available sample has the value that the decisions so far give it: the bottom-row or right-column sample of the candidate that won the smallest decided node covering it. Formally, a running picture of neighbour samples and mode records is kept. When a depth-3 CU closes, and when a node closes with unsplit winning, the bottom row, right column and their mode records of that node's candidate are written into it at their positions (bottom row, then right column). A set reads the running picture as it stands when the set's CU is reached in visit order. A crossing node and a node won by split write nothing of their own.

Substitution follows H.265 clause 8.4.4.2.2 with a bit depth of 8, separately for luma, Cb and Cr. When no unit is available, every sample is 128. Otherwise, when the first sample in scan order is unavailable, it takes the value of the first available sample in scan order, and then every unavailable sample takes the value of the sample before it in scan order. The corner sample, where it is unavailable, takes part like any other. Records of unavailable units are zero, and the availability bits of the header tell the engines which records are real.

Start state. The contexts and coder state in a set are those that the CU starts from under the decisions so far. For the first CU of a CTU that is the end state of the previous CTU. For a CU that is the first child of its parent, it is the parent's start state. For any other CU, it is the end state of its previous sibling that is not outside (the previous node in coding order at that depth), which is the winning candidate's words 40 to 48 for a node that stayed unsplit or a depth-3 CU, and the end state of its last child that is not outside for a node won by split or a crossing node. For the CUs at the top-left corner of the picture (one at each depth, marked by the picture-start bit) the engines initialise contexts and coder state themselves, and the set carries zeros in their place.

Decision words
--------------

One word leaves on the east side for each CTU, after its 64x64 node closes, in CTU order. When no earlier word waits, ``dec_valid`` rises at the latest on the 7th rising edge of ``clk`` after the transfer of the CTU's last cost (the 8th in steppings A and B when that cost is transferred on the edge of its CU's last word). It holds the final quadtree, so an entropy coder can use it as it stands.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 20:0
     - Split flags in level order: bit 0 for the 64x64 node, bits 1 to 4 for the 32x32 nodes in quadrant order, bits 5 to 20 for the 16x16 nodes (bit ``5 + 4q1 + q2`` for quadrant ``q2`` of 32x32 node ``q1``). A flag is 1 when the node is split in the final tree, by decision or because it crosses the picture edge, and 0 when it stays unsplit, lies outside the picture, or is not part of the final tree.
   * - 41:21
     - Crossing flags, same order: 1 for a node split because it crosses the picture edge
   * - 46:42
     - CTU column
   * - 51:47
     - CTU row
   * - 52
     - Last CTU of the picture
   * - 63:53
     - Zero

The block keeps at most one decision word waiting. When ``dec_ready`` stays low, the block goes on with the next CTU and stalls when that CTU closes.

Malformed input
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Input
     - Outcome
   * - Cost with a depth tag other than the CU's depth
     - The cost is used as if the tag were right, and the status flag ``err_depth`` is set.
   * - CU without ``cand_last``, stepping C
     - The cost is never accepted. ``cost_ready`` stays low and later candidate words count as the same CU's, so no set, merge or decision follows. Clearing ``enable`` or asserting ``presetn`` does not end this. Only ``rst_n`` recovers the core. ``err_last`` is not set, since no cost of such a CU is taken, so stepping C never sets it. While the CU holds the port, ``STATUS`` shows that CTU, with ``running`` 1 while ``enable`` is 1, and neither ``running`` nor ``idle`` once it is 0.
   * - Cost offered before the CU's ``cand_last``, steppings A and B
     - ``cost_ready`` is high during the candidate phase, so the cost is accepted. The candidate phase ends, the words already received stand, and ``err_last`` is set. Words of the CU that were never received leave its state undefined for later sets. This is the erratum of these steppings, and a CU without ``cand_last`` ends the same way.
   * - Candidate word or cost when no CU expects one
     - Not accepted: ``cand_ready`` and ``cost_ready`` stay low.

The reference model gives the outcome of steppings A and B for a CU without ``cand_last`` (its cost taken and ``err_last`` set), and its data after such a CU are those of steppings A and B. Stepping C's outcome is the one stated above; the model does not give it.

Registers
---------

The registers sit in the ``pclk`` domain on a 4 KB APB window. Bits ``paddr[1:0]`` are ignored. An access normally takes two cycles with no wait state: ``pready`` is high in the first cycle of the access phase. While the register logic is in reset (during ``presetn`` and for the two ``pclk`` cycles of its synchronizer after it), ``pready`` stays low and an access waits. An access to an unlisted address, a write to a read-only register, or a write to ``COMMIT`` while the register side sees the core in reset (Resets) returns ``pslverr`` with read data 0 and changes nothing.

Read data comes from one register, which is loaded once in each access: on the first rising edge of ``pclk`` at which ``psel`` is high and ``pready`` is low, which is normally the edge that ends the setup phase. A read loads the addressed register's value, and a write or a refused access loads 0. Between accesses the register holds the data of the last access, whatever ``paddr``, ``pwrite`` and ``pwdata`` do while ``psel`` is low, and ``presetn`` clears it to 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``enable`` (0). The core starts CTUs only while it is 1.
   * - 0x004
     - ``COMMIT``
     - RW
     - [0] write 1 to commit the pending set; reads 1 until the core has taken it (0). [1] write 1 together with bit 0 to clear the core's error flags when the set is taken; reads 0.
   * - 0x008
     - ``PIC_SIZE``
     - RW
     - Pending set. [10:0] ``width`` (1920), [26:16] ``height`` (1080). Bits [2:0] and [18:16] read as zero. A written width outside 8 to 1920 or height outside 8 to 1088 (as written, before bits [2:0] are dropped) returns ``pslverr`` and is not written.
   * - 0x00C
     - ``LAMBDA``
     - RW
     - Pending set. [15:0] ``lambda`` (64)
   * - 0x010
     - ``STATUS``
     - RO
     - Snapshot of the core: [0] ``running`` (enabled and not stopped), [1] ``idle`` (stopped at a CTU boundary), [4] ``err_depth``, [5] ``err_last`` (always 0 in stepping C), [15:8] ``generation``, the number of sets taken, modulo 256, [20:16] CTU column, [25:21] CTU row of the CTU in progress or next. All fields are 0 while the core is in reset.
   * - 0x014
     - ``ACTIVE_SIZE``
     - RO
     - The picture size in use, as ``PIC_SIZE``
   * - 0x018
     - ``ACTIVE_LAMBDA``
     - RO
     - The lambda in use, as ``LAMBDA``
   * - 0x01C
     - ``ID``
     - RO
     - Part and stepping (Identification)

Bits without a field read 0, and writes to them are ignored.

``STATUS``, ``ACTIVE_SIZE`` and ``ACTIVE_LAMBDA`` are snapshots that the core refreshes continuously through a handshake. A change in the core shows in them within 12 ``pclk`` cycles. After a reset they read 0 for a few cycles more (Resets, Windows after a release).

A core that is out of reset and has not been enabled, or has stopped after ``enable`` was cleared, is stopped at a CTU boundary: ``STATUS.running`` reads 0 and ``STATUS.idle`` 1, with the position of the next CTU. ``STATUS.generation`` belongs to the core: only ``rst_n`` clears it.

APB timing
^^^^^^^^^^

Edges are the rising edges of ``pclk``. An access has its setup phase (``psel`` high, ``penable`` low) and its access phase (``psel`` and ``penable`` high), which ends at the edge where ``pready`` is high, its transfer edge. The block answers an access at the first edge at which ``psel`` is high, ``pready`` is low and the register logic is out of reset: at that edge it loads ``prdata`` and ``pslverr`` and raises ``pready``. Outside the windows after ``presetn`` (Resets) that is the edge that ends the setup phase, so an access has no wait state.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Cycle
     - ``pready``
     - ``pslverr``
     - ``prdata``
   * - Between accesses (``psel`` low), whatever ``penable``, ``pwrite``, ``paddr`` and ``pwdata`` do
     - 0
     - 0
     - Held: the data loaded by the last access
   * - Setup phase
     - 0
     - 0
     - Held
   * - Access phase before the answer (wait states)
     - 0
     - 0
     - Held
   * - Access phase after the answer, up to and including the transfer edge
     - 1
     - 1 for an access to an unlisted address, a write to a read-only register, a write of a size out of range, or a write to ``COMMIT`` while the register side sees the core in reset, else 0
     - A read: the register's value at the answer edge. A write or a refused access: 0.
   * - After the transfer edge, with the next access's setup phase at once or later
     - 0
     - 0
     - Held
   * - While ``presetn`` is asserted, and in the window after its release
     - 0
     - 0
     - 0

A write takes effect at its transfer edge. ``prdata``, ``pready`` and ``pslverr`` change at no other edge than an answer edge, the edge after it, and ``presetn``.

Configuration commit. Writes to ``PIC_SIZE`` and ``LAMBDA`` change only the pending set. Writing 1 to ``COMMIT[0]`` copies the pending set into a held register and requests the core. A commit written while ``COMMIT[0]`` reads 1 is ignored, and later writes to the pending set do not change the held copy. The core takes the whole held set in one step at its next CTU boundary: before it starts a CTU, or at once while it is stopped. A core that finishes its CTU with ``enable`` 0 takes the set when that CTU ends. A stopped core takes the set at the latest on the 4th rising edge of ``clk`` after the transfer edge of the ``COMMIT`` write. The generation count then increments, and ``COMMIT[0]`` clears once the acknowledge has returned, at the latest on the 8th rising edge of ``pclk`` after the take, so a read answered after that edge returns 0. ``COMMIT[0]`` may clear up to 12 ``pclk`` cycles before ``STATUS`` shows the new generation. While the register side sees the core in reset, a write to ``COMMIT`` is refused with ``pslverr``, and a commit that is pending when it first sees the reset is cancelled (Resets, Windows after a release).

A set taken before CTU (0, 0) applies to the whole picture. A set taken before another CTU applies from that CTU on. If that CTU lies outside the new picture size, it is replaced by CTU (0, 0) of a new picture. Software must change the picture size only with a set taken at CTU (0, 0), because a new size taken elsewhere can make units available that the current picture has not coded, and their values are then undefined.

Enable. While ``enable`` is 0, the core finishes the CTU in progress, sends its decision word and stops at the CTU boundary. It stops at most 67 ``clk`` cycles after the transfer of the CTU's last cost (68 in steppings A and B when that cost is transferred on the edge of its CU's last word), and ``STATUS`` can show it idle from that cycle on. When the decision word of the CTU before still waits at the east port, the count starts at the later transfer of that word instead. Set to 1 again, it resumes at the next CTU. In stepping C a CU without ``cand_last`` keeps its CTU from finishing (Malformed input).

Identification
^^^^^^^^^^^^^^

``ID`` tells software which part it runs on. From stepping A1 of the derivative on, it has these fields:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 31:16
     - The block, 0x4B4D
   * - 15:8
     - Version of the register map, 0x01 for the map of this document
   * - 7:4
     - The part: 0 for the full-size block, 1 for the low-cost derivative, 2 for the derivative's speed grade, 3 for the derivative's low-power grade
   * - 3:0
     - The metal stepping on that part's base layers, counted from 0

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - ``ID``
   * - Steppings A, B and C
     - 0x4B4D_0100 (erratum below)
   * - Derivative A0
     - 0x4B4D_0100 (erratum below)
   * - Derivative A1
     - 0x4B4D_0111
   * - Derivative speed grade
     - 0x4B4D_0120
   * - Derivative low-power grade
     - 0x4B4D_0130

Erratum of steppings A, B, C and derivative A0. These parts were released before the fields were defined, and all four read 0x4B4D_0100. The part and stepping fields therefore cannot tell them apart, and A0 reads the full-size block's part number although it is the derivative. Software that must work round the west-port erratum of steppings A and B cannot find them from ``ID`` and must learn the part by other means. Any other value is read by the fields above.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Commit and a CTU start in the same cycle
     - The core samples the request before it starts the CTU: a request that has reached the core by then applies to that CTU, one that has not applies to the next. Either is allowed; ``STATUS.generation`` and ``ACTIVE_*`` tell which.
   * - Two commits
     - The second is ignored while the first is pending.
   * - Write to ``PIC_SIZE`` or ``LAMBDA`` while a commit is pending
     - Changes the pending set only.
   * - Candidate words, merges of decided CUs and fetches for a set on one memory
     - Invisible at the ports. Sets carry the values defined above whatever the order inside.
   * - Commit and a CTU start near each other, with any offset
     - The same rule. The take counts one step of ``STATUS.generation`` for each commit, never two, and a commit of an unchanged set changes nothing else.
   * - ``enable`` cleared near a CTU start
     - The core samples ``enable``, through its ``clk`` synchronizer, in the cycle in which it would start the CTU. If it sees 0 there, it stops at that boundary: no set of that CTU leaves, and ``STATUS`` shows it idle at that CTU. If not, the CTU runs to its end, its decision word is sent, and the core stops at the next boundary, where ``STATUS`` shows it idle at the next CTU. Either is allowed. No set leaves after the core has stopped, until ``enable`` is set again.
   * - ``ref_ready`` low during a set, ``dec_ready`` low at a CTU close, ``cost_valid`` early
     - Only delay; no value changes. An early ``cost_valid`` is only delay in stepping C. In steppings A and B it is the erratum above.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in their own domain. Each must be held low for at least 4 ``pclk`` periods (80 ns), which covers two edges of each synchronizer in both domains.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core stops at once. ``cand_ready``, ``cost_ready``, ``ref_valid`` and ``dec_valid`` are low while it is asserted and until the core restarts. Sets and decision words in progress are lost, whether their beats wait at the port, behind a low ``ref_ready``, or inside the block, and so are candidate words and costs in progress. The core restarts at CTU (0, 0) with the default configuration (1920 by 1080, lambda 64) and generation 0 once enabled, and its first set is that CTU's first. APB stays usable. While the core is in reset, ``STATUS``, ``ACTIVE_SIZE`` and ``ACTIVE_LAMBDA`` read 0, a write to ``COMMIT`` is refused with ``pslverr``, a pending commit is cancelled (``COMMIT[0]`` reads 0), and the pending registers and ``CTRL`` keep their values. The register side sees the assertion and the release of ``rst_n`` a few ``pclk`` edges late (Windows after a release).
   * - ``presetn`` alone
     - The registers return to their reset values, so ``enable`` becomes 0, and the read data clears to 0. ``pready`` is low while it is asserted. The core drops a commit that it has not taken, finishes its CTU and then waits for ``enable``. In stepping C a CU without ``cand_last`` keeps the CTU from finishing. Its active configuration, position, generation and error flags are kept.
   * - Both
     - Both effects.

Windows after a release
^^^^^^^^^^^^^^^^^^^^^^^

Each side of the register block sees a reset of the other clock's domain through a two-stage synchronizer of its own, so each reset reaches beyond its release for two edges of each clock. The register side sees ``rst_n`` through two more stages, which take its assertion as well as its release on ``pclk`` edges: it sees the assertion after two edges and the release after four. Edges below are rising edges of ``pclk``, counted from the release, or from the assertion where the row says so: edge 1 is the first edge after it. A reset edge close enough to a clock edge to meet its setup time may count from the clock edge after; the bench moves the resets away from the edges. These outcomes follow from the synchronizers' depth and hold for every stepping.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - After the release of
     - Edges
     - What the register side does
   * - ``presetn``
     - 1 and 2
     - Still in reset: ``pready``, ``pslverr`` and ``prdata`` are 0 and no access is answered. An access that started before or in this window waits (APB timing).
   * - ``presetn``
     - 3 on
     - Answers accesses. An access whose setup phase ends at edge 1 is answered at edge 3 and transfers at edge 4 (two wait states), one whose setup phase ends at edge 2 has one wait state, and from edge 3 on none.
   * - ``presetn``
     - Answers at 3 to 5
     - ``STATUS``, ``ACTIVE_SIZE`` and ``ACTIVE_LAMBDA`` read 0: the snapshot registers were cleared with the register logic and the first snapshot has not arrived.
   * - ``presetn``
     - Answers at 6 to 9
     - They show a snapshot of the core. The first one, loaded at edge 5, can date from the assertion of ``presetn``; the next arrives from edge 8 or 9 on.
   * - ``presetn``
     - Answers from 10 on
     - They show the core as at any time, within 12 ``pclk`` cycles of a change.
   * - ``rst_n``
     - Answers at 1 and 2 after the assertion
     - The register side has not seen the reset yet. A write to ``COMMIT`` completes with ``pready`` and no ``pslverr``, and its commit is cancelled at edge 3 with any other pending commit: no set is taken. Reads and the other writes complete as at any time.
   * - ``rst_n``
     - Answers at 1 to 3 after the assertion
     - ``STATUS``, ``ACTIVE_SIZE`` and ``ACTIVE_LAMBDA`` can still show a snapshot from before the reset, or one from its first cycles, with the default configuration and generation 0.
   * - ``rst_n``
     - Answers from 3 after the assertion to 4 after the release
     - A write to ``COMMIT`` is refused with ``pslverr`` and changes nothing. ``COMMIT[0]`` reads 0 from answer edge 4 after the assertion. Reads and the other writes complete as at any time.
   * - ``rst_n``
     - Answers from 4 after the assertion to 5 after the release
     - ``STATUS``, ``ACTIVE_SIZE`` and ``ACTIVE_LAMBDA`` read 0.
   * - ``rst_n``
     - Answers from 5 on
     - A commit is taken as usual.
   * - ``rst_n``
     - Answers from 6 on
     - They show the core, which left reset with the defaults, generation 0 and position (0, 0). The first snapshot may show the core neither running nor idle, the state of its first cycle out of reset; it shows ``running`` or ``idle`` within 12 ``pclk`` cycles of the release.

On the ``clk`` side the core leaves reset at the third edge of ``clk`` after ``rst_n`` rises, and no port transfers before it. The first set may leave a few cycles after that. A ``presetn`` alone clears ``enable``, which the core sees two ``clk`` edges later.

Test mode
^^^^^^^^^

With ``test_mode`` at 1 and ``scan_en`` at 0 the block works as in functional mode, except that both resets reach their logic straight from the pins and bypass their reset synchronizers. The windows of ``presetn`` then close at the release: the register logic answers an access at the first edge after ``presetn`` rises, so an access that starts in the first cycle after the release has no wait state. The register side's view of ``rst_n`` is data for its own flip-flops, not a reset, and keeps all four stages, so the windows of ``rst_n`` above hold in test mode too. The snapshot registers read 0 until the first snapshot arrives through the status handshake's own synchronizers, within 12 ``pclk`` cycles. ``scan_en`` at 1 shifts the scan chains and is outside this specification's functional behaviour.

The bench checks in test mode: ``pready`` low while ``presetn`` is asserted, an access waiting through ``presetn`` that completes after it, an access in the first cycle after the release with no wait state, the registers at their reset values, ``STATUS`` during and after ``rst_n``, and a commit taken. It returns to functional mode before the case starts.

Throughput figures
------------------

At 1080p60 a CTU has 3,856 cycles of ``clk`` at 118 MHz, and 4,852 at the speed grade's 148.5 MHz. The workload run of the testbench measures, with neighbours that answer at once:

- ``ctu_cycles``: the longest interval between two consecutive decision-word transfers, over the sustained part of the run.
- ``copy_fetch_cycles``: for the same CTU, ``ctu_cycles`` less the cycles in which the block waits for an engine, that is, for each evaluated CU, the cycles from the later of its set's last beat and the previous cost transfer up to and including its own cost transfer.
