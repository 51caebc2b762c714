Design review
=============

The plan was reviewed against the requirements before design work, in three passes: ordinary operation, limits and mode changes, and budgets. A second review of the plan added the cases S1 to S4. A review of the change made after it (start- and end-state registers, top-of-chain merges) added A1-1 to A1-6, and the design that fixed them was reviewed again, given only the requirements and the plan (A2). Each finding below was shown with a concrete failing case. The last column names the test or run that covers it (bench runs are ``+test=NAME`` of ``tb/kosciuszko_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fourth child that itself won by split was not merged into its parent's split copy. With Q0 and Q03 both split, Q0's bottom row carried line 23 instead of 31, and the contexts after Q032 instead of Q033 reached Q1 and the next CTU.
     - High
     - Only the top of a closing chain is merged, and each of its words is read from where it finally lies, down to the depth-3 winner (plan, Decisions and merges).
     - ``nested``, ``workload``
   * - R2
     - The fourth child's above-left sample (for Q003, sample (7,7) of Q000) was overwritten by the second and third children's merges. 27 CUs a CTU got a wrong corner sample and mode record.
     - High
     - A first child's bottom-right samples and mode record go to word 49 of the parent's split copy, and a fourth child reads its corner there.
     - ``nested``, ``workload``
   * - R3
     - The line buffer saved the CTU corner sample but not its mode record, so the next CTU took merge candidate B2 from its own neighbour's bottom-right unit.
     - High
     - The record is saved with the sample, in ``u_lb_mode`` word 266.
     - ``nested``, ``workload``
   * - R4
     - In the last CTU row (56 lines) a walk of 85 CUs waited for costs of CUs below the picture, or let a crossing CU stay unsplit.
     - High
     - Picture size is a register. Crossing nodes are split without evaluation, outside nodes are skipped, a node closes on its last inside child, samples outside the picture are unavailable.
     - ``workload``, ``edges``
   * - R5
     - Cell area: 12,288 scan flops in the set buffers alone put a 1.57 mm2 core at 67% to 76% utilization against 56%.
     - High
     - Core area derived from the flop count, outline fixed from the measured area.
     - Floorplan run (``runs/``)
   * - R6
     - An SRAM clock 0.8 ns early left DIN and BM hold negative with stepping B's 60 ps, so about 1,150 pins would need ECO cells under a frozen tree.
     - High
     - SRAM clock branch sized for DIN and BM hold at both corners with stepping B's uncertainty, checked before the tree is built.
     - Clock tree stage check; ``runs/first_route.rst`` (DIN and BM hold with 60 ps: +0.39 ns slow, +0.16 ns fast)
   * - R7
     - Fetches cannot overlap candidate writes except for first children, so a fully split CTU took about 2,770 cycles and the block's own part about 2,180.
     - Medium
     - The dependent chain is stated, first-child sets are fetched during the parent's candidate, and the workload prints ``copy_fetch_cycles`` beside ``ctu_cycles``.
     - ``workload`` figures
   * - R8
     - Two APB writes (lambda, then size) could straddle a CTU start, so one CTU ran with mixed settings.
     - Medium
     - Pending set and commit bit. The core takes the whole held set in one step at a CTU boundary, and status shows the generation in use.
     - ``regs``
   * - R9
     - ``presetn`` alone during the configuration handshake cleared the ``clk`` side inside the capture window, so settings loaded mixed or the request hung.
     - Medium
     - Each reset reaches the other domain through that domain's synchronizer, the capture reads a held word without reset, and the commit is a four-phase level handshake, so ``presetn`` alone lowers the request and the ``clk`` side sees that only through its synchronizer.
     - ``rst_apb``, ``rst_min``
   * - S1
     - After split wins for a 16x16 node on its fourth 8x8 cost, the next 16x16 CU could read word 9 and words 40 to 48 of the winner before the fourth child's merge had written them, getting the third child's column and contexts.
     - High
     - No merge into a closing split copy is made. The top of the chain is merged with its words taken from the final winners, and a fetch that depends on a cost waits for the end of the merge that the cost started.
     - ``nested``, ``workload``
   * - S2
     - Nothing supplied the initial CABAC contexts at a picture start, so the first CTU of each picture started from the last state of the previous picture.
     - High
     - The sets of the CUs at the picture's top-left corner carry the picture-start bit and zero contexts, and the engines initialise contexts and coder state.
     - ``workload`` (two pictures), ``edges``
   * - S3
     - Decisions of 16x16 CUs were sent before their 32x32 parent could overrule them, and a forced split in the last CTU row sent no word, so a coder waiting for the root hung.
     - High
     - One decision word per CTU after the root closes, holding the final split flags and the forced-split flags.
     - ``workload``, ``edges``
   * - S4
     - The split-flag rate had no source, so the compare and the engines could each leave it to the other, biasing every compare towards split.
     - Medium
     - The cost word carries ``Rs``, the rate of ``split_cu_flag = 1``. The split sum starts at ``lambda * Rs``, and ``R`` includes the flag's 0 value.
     - ``workload``, model self-test
   * - A1-1
     - The start- and end-state registers added after the first review kept words 40 to 48 out of the copies in 2,880 flops, so the copies held no context snapshot, against the requirements' Function section, and the size moved from about 32,000 cells after scan to about 38,600.
     - High
     - Contexts and coder state are candidate and merge words again, and the end-state registers are gone. Each set's start state is read from the copy that holds it into one start-state register, while the neighbours are read from other copies, and the context beats are sent from that register (plan, Start states). ``copy_fetch_cycles`` 2,066 against the 2,200 that the specification gives for one set in flight.
     - All bench runs, ``workload`` figures (``runs/throughput.rst``)
   * - A1-2
     - A fully inside CTU whose last CU (path 3, 3, 3) closes Q33, Q3 and the root: no merge writes a parent copy, and the root's write-back wrote its first winner word at about edge 16, after the corner save. Neither the assertion in ``merge_xbar`` nor the latency check watched the write-back.
     - High
     - The root's first word (luma word 0 or 4) is read from both possible sources during the compare, as for a merge, and written to the row above ahead of the corner save, which it never covers, so the corner save needs no earlier start. The assertion and ``checks/decision_latency.sv`` count write-backs too, and the plan states the limit for a chain. Measured: 6 edges for merges, 7 for write-backs.
     - ``make decision-latency`` (workload and nested), its bad input ``late_first_write.patch``
   * - A1-3
     - Q00 wins by split and is merged while Q010, which writes straight into a depth-2 split copy, sends its words. The plan's statements that no decided winner is written before the next CU at its depth is decided, and that a merge needs no interlock, were false.
     - Low
     - The rule is stated as it is built: ``merge_xbar`` holds every port at the chain top's depth and below, and the destination copy, from the cost to the end of the border moves (plan, Ordering on the single ports). The depth-3 alternation is restated for the copies that 8x8 CUs now use.
     - None. A monitor bound into the block for a trace, outside the bench, counted no cycle in which a word of the CU in progress waited on a port held by a merge, and no cost that waited for a running merge, in any of the twelve runs on release 1.0 and again in full on a copy with the port fix of A2-2 (three runs stop early on release 1.0). This held with every cost beside its last word and with 60% ``ref_ready`` and 80% ``dec_ready`` stalls too. Every CU whose words could meet the hold has its set fetched after the merge has settled, and that set reads the border the merge writes. ``nested`` with ``merge_hold`` and ``cost_beside_last`` comes closest. Release 1.7 ran the monitor again on stepping C and A0 (498 runs each), A1 and both grades (351 to 426 runs) and A (31 runs), with no held cycle, and made no proof (G3 below).
   * - A1-4
     - The plan's word counts per CU size no longer matched what the copies held.
     - Low
     - Counted again for candidates, merges and direct 8x8 writes (plan, Copy word map).
     - None (document)
   * - A1-5
     - The plan still gave about 32,000 cells after scan while the design had grown, and did not say what more set buffers buy.
     - Low
     - The measured counts stand in the plan with their runs. ``REF_SETS`` = 2 and 3 gave the same workload figures as 1 (plan, Size).
     - ``runs/sizing.rst``, ``runs/throughput.rst``
   * - A1-6
     - The plan cited a tool's message code.
     - Low
     - The plan says in plain words what the grid generator did, and the code stands in the tool notes.
     - None (document)

Review of the start states read from the copies (A2)
-----------------------------------------------------

A reviewer with no part in the change worked cases through the changed plan, given only the requirements and the plan. Cases worked with no fault: a direct 8x8 close and its sibling's set, the 7-cycle limit for chains of one to three nodes, the chain Q33, Q3, root, a depth-2 node won by split with the next CU's first 8x8 child writing during the merge, first-child prefetches after a chain, the sources of a set against the copy of its start state, the last CTU row of 56 lines, backpressure on ``ref_ready`` during the context beats, and the depth-3 copies against the start states they hold.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A2-1
     - The plan named no start state for the first set after a core reset or for the first CTU of a picture, so the header could wait forever or carry the previous picture's contexts.
     - High
     - The RTL already did this: the picture-start flag makes the set carry zeros, and a core reset leaves the register's word count at nine. The plan now says so (Start states).
     - ``workload`` (two pictures), ``rst_core``, ``rst_min``, ``edges``
   * - A2-2
     - If the cost were acted on while its CU's last candidate word still waited behind the merge's port hold, the start-state load would read the previous content of the depth-3 copy.
     - Medium
     - None was made in the RTL, on the rule that a cost is taken only after its CU's last word has been taken, or, without ``cand_last``, when no word of the CU waits. The plan states the order. The bench now offers costs ahead of their last word and shows that the rule holds inside the walk but not at the port: ``cost_ready`` stays high while the last word waits, so the cost is accepted first and the next set carries a stale start state. A cost accepted on the same edge as its last word has its chain's first word written 8 edges after it, against the limit of 7. This is an erratum of steppings A and B, fixed in stepping C by the sticky rule (C1, C2).
     - ``backpressure`` runs (costs before or beside their last word) and ``nested`` with case ``cost_beside_last`` (every cost beside its last word), both failing on release 1.0. No run reaches a last word held by ``cand_ready`` (A1-3). ``malformed`` (cost without ``cand_last``)
   * - A2-3
     - Words 40 to 48 of a split copy have no reader, and the end-state writes of a merge whose top stayed unsplit must wait for the start-state reads of the same copy.
     - Low
     - The words stay, because every copy holds a context snapshot. The plan says that no set reads them and that each end-state write waits for its word in the register, as the RTL does.
     - ``nested``, ``workload``
   * - A2-4
     - The plan's merge lengths left out the words that move in two parts.
     - Low
     - Counts corrected (plan, Copy word map).
     - None (document)
   * - A2-5
     - The running-front sentence gave the column left of child 3 after children 0 and 1.
     - Low
     - Reworded per child.
     - None (document)
   * - A2-6
     - The latency argument needs costs in visit order, which the plan did not state.
     - Low
     - Stated, with the interface's order rules that it rests on.
     - ``malformed`` (wrong depth tag)
   * - A2-7
     - Cell count after scan, the size table, the scan chain length and the floorplan area still came from the earlier RTL.
     - Low
     - Recomputed from the re-frozen RTL and its layout (plan, Size and RTL freeze).
     - ``runs/sizing.rst``, ``runs/closure.rst``

Review of the stepping C port fix (C, D)
----------------------------------------

Release 1.1's bench found that steppings A and B accept a cost while its CU's last word waits, and that a cost transferred on the edge of its last word closes its chain in 8 edges. A review of the fix then proposed in the testbench notes gave C1 to C3, and the plan took the sticky rule of the Stepping C section instead. Before the patch was committed, a reviewer with no part in it read it against the interface and the plan and worked cases through it, with its own bench runs: ordinary streaming, costs before, beside and after the last word, gaps inside a CU, the next CU's words while a cost waits, first-child sets ahead, ``cand_ready`` low on the last word, a full cost buffer, ``ref_ready`` and ``dec_ready`` stalls, ``rst_n`` and ``presetn`` mid-CU, ``enable`` cleared mid-CU and mid-CTU, the last CTU row and the last CTU of the picture, and the latency of chains of one to three nodes. It found no fault in the RTL change, and D1 to D3 in what the documents and checks said about it. Planted faults are the ``[[fault]]`` entries of stepping C's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The ready first proposed, ``(port_done_next || !cand_valid)``, looks only at the previous cycle. An 8x8 CU whose engine idles after its set and then raises word 0 and the cost together has the cost accepted beside word 0, closes with one word and sets ``err_last``. A one-cycle gap inside a CU while its cost waits fails the same way.
     - High
     - The sticky rule: ``cost_ready`` stays low until the CU's ``cand_last`` has been transferred (plan, Stepping C).
     - ``nested`` with case ``cost_first_word``, the ``backpressure`` runs (gaps while a cost waits), fault ``c_ready_one_cycle``
   * - C2
     - With that line, a cost raised beside its last word after a pause still transfers on the word's edge. At a CTU's last CU, which closes the root, the write-back comes at edge 8. Starting the merge from the cost buffer's input moves nothing, because the first write waits for the compare's decision.
     - High
     - The sticky rule makes a same-edge transfer impossible, so the root stays at edge 7 with ``merge_xbar`` unchanged.
     - ``nested`` with cases ``paused_last`` and ``cost_beside_last``, ``checks/decision_latency.sv``, fault ``c_late_take``
   * - C3
     - Taking a cost in the cycle of its last word sets ``err_last`` on well-formed costs, loops through ``copy_busy`` at direct closes or drops a first child's word 0, 16, 24 or 32 and leaves word 49 stale, and adds about 0.9 ns in front of the worst path.
     - Medium
     - Not taken. The sticky rule replaces it.
     - None (not built)
   * - D1
     - A CU without ``cand_last`` (case ``malformed``, CU 138, 17 words with no flag) now holds the port: ``cost_ready`` stays low, no set, merge or decision follows, and neither ``enable`` nor ``presetn`` frees it. The interface still gave the outcome of steppings A and B, and the run ran into its watchdog.
     - Medium
     - The interface gives the outcome for each stepping (Malformed input, Enable, Resets), and the bench expects stepping C's: the cost held, then ``rst_n`` and a normal CTU. On steppings A and B the run fails, as part of their listed erratum.
     - ``malformed``
   * - D2
     - ``err_last`` can no longer be set: a waiting cost finds its CU's last word either taken or at the head of the candidate buffer, so ``cost_take && !cand_done_q`` never holds.
     - Low
     - The logic stays, to keep the ECO to one gate. The interface says that ``err_last`` reads 0 in stepping C, and the coverage exclusion for the unreachable set names this reason.
     - None (unreachable), every run on stepping C
   * - D3
     - The rule couples the two west channels. An engine that raises its last word only while ``cost_ready`` is high works on steppings A and B and deadlocks on C.
     - Low
     - The interface requires that no ``cand_valid`` depends on ``cost_ready``, and the integration notes give it as stepping C's port difference.
     - None (document)

Review of the low-cost derivative (L, Q)
----------------------------------------

The plan of the low-cost derivative was reviewed before it was written down here, which gave L1 to L5. The head queue and SRAM port of the section Low-cost derivative of the plan were then read by a reviewer with no part in them, before the RTL was written. The reviewer worked cases cycle by cycle and drove a model of the queue from a trace of stepping C's bench runs, which found no fault in the order of beats or of the port, and gave Q1 to Q8. Planted faults are the ``[[fault]]`` entries of the derivative's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - A write-through bypass into the stream register reorders or loses beats: with three stored words in flight and the next word committed, a read word and the bypassed word are due in the one register at the same edge, and under north backpressure the bypassed word overwrites a held one.
     - High
     - Reads reserve an ordered slot when granted, and a commit goes into the queue only while no beat of its set waits in the SRAMs (plan, Head queue).
     - ``backpressure`` runs, fault ``lc_beat_passes``
   * - L2
     - A single port cannot hide the context beats: beats queued behind them are read back in cycles without a commit, about 240 cycles a CTU, for ``ctu_cycles`` of about 3,950.
     - High
     - The first eight beats stay in flops as the head queue, and only overflow goes to the SRAMs.
     - ``workload`` (no spill, ``ctu_cycles`` 3,708, ``copy_fetch_cycles`` 2,066)
   * - L3
     - A two-port fallback of four RM_IHPSG13_2P_64x32_c2 gives a die of about 2,449,000 um2 even as a square, over the 10% cut.
     - High
     - Dropped. The die target is at most 2,444,000 um2.
     - The sign-off goal ``die_area_um2``
   * - L4
     - Three of four floorplan options cannot reach an aspect of 1.3, and keeping stepping C's column rules gives a die larger than stepping C's.
     - Medium
     - Two arrangements are tried at placement and global route (plan, Size and outline).
     - The two floorplan trials (``runs/lc_floorplan.rst``)
   * - L5
     - Spare cells in the RTL are dead code whose mutants cannot be killed and whose lines cannot be covered, and spare flops added in layout reach the equivalence check unmatched.
     - Medium
     - Spare cells are added by a layout stage only, off the scan chains, and how each check reads them is recorded.
     - The spare-cell stage, ``runs/lc_first_pass.rst``
   * - Q1
     - The commit data drives nine registers a bit (eight slots and the write-data register) through a two-way select, against one load with no select in stepping C, whose path there has +0.956 ns. An estimated 0.3 to 0.5 ns more at the slow corner.
     - Medium
     - The slot select comes from the registered read return. The path's slack is read after synthesis and at placement, with copies of the commit data for slot groups if it falls under about 0.3 ns.
     - The routed first pass: +1.504 ns into the slots and +1.534 ns into the write-data register at the slow corner (``runs/lc_first_pass.rst``)
   * - Q2
     - The fault of a read before its commit is reached only a few times by the backpressure runs of stepping C's description (in the model, seed 2 never reaches its read-ahead form).
     - Medium
     - Each of the three planted faults fails all three backpressure runs of the description, and the seven extra runs asked for (seeds 4 to 8 on the backpressure case, 5 and 6 on the workload case), run once on the RTL of this review's section, pass on the RTL and fail under each fault. They stay out of the description, because sign-off allows at most 12 runs.
     - Faults ``lc_beat_passes``, ``lc_read_before_commit``, ``lc_lost_commit``
   * - Q3
     - If whether a beat waits in the SRAMs were taken from the same cycle's grant, the spill rule and the grant would form a loop, or two slots would be assigned in one cycle. Counting a context beat as room would overwrite the first unsent beat.
     - Low
     - Waiting is read from registers, and room counts only a take from a slot.
     - ``backpressure`` runs
   * - Q4
     - With the queue full and the stream taking the head, a new beat's flag and the take's clear fall on one slot. If the clear wins, the beat is lost and the stream stops.
     - Low
     - The set wins.
     - ``backpressure`` runs, which fill all 8 slots
   * - Q5
     - A last flag stored in a slot would be unknown after reset, because the skid buffer loads the head slot while ``ref_valid`` is low.
     - Low
     - ``ref_last`` stays derived from the stream counter and the set's depth.
     - ``x-after-reset``, ``rst_core`` (with ``rst_n`` in a ``ref_ready`` stall and in a read-back of spilled beats since release 1.7, W2), ``rst_min``, ``make spill-probe``
   * - Q6
     - The read-return stages were not in the reset list and cleared only because a reset lasts more than two ``clk`` edges.
     - Low
     - Both stages are reset. Their slot index needs none.
     - ``rst_core`` (its reset during a read-back, with 2 reads in flight by ``make spill-probe``, since release 1.7), ``rst_min``. A stage out of the reset list would still clear in any reset of 80 ns, so no run can fail on it (W2).
   * - Q7
     - At ``REF_SETS`` = 2 two sets would share the queue and the SRAM addresses.
     - Low
     - ``ref_assembler`` stops at elaboration unless ``REF_SETS`` is 1.
     - None (elaboration)
   * - Q8
     - The workload's margin is one slot (7 of 8 unsent beats at the peak), and the plan gave no figure.
     - Low
     - The plan quotes it, with the spill counts of the runs.
     - ``workload``

Review of release 1.3 and of the metal stepping A1 (V, M)
---------------------------------------------------------

Release 1.3 closed L1 to L5. The derivative is signed off on a die of 2,406,939 um2, 11.4% below stepping C. The review of what release 1.3 landed read the head queue, the floorplan and first-pass records, the README, the layout picture and the register block, and ran no flow. It gave V1 to V5.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Every part (steppings A, B and C and the derivative) reads ``ID`` 0x4B4D_0100. Software that must work round the west-port erratum of A and B cannot tell them from C or from the derivative.
     - High
     - The derivative's first metal stepping, A1, reads a value of its own, and the fields of ``ID`` are defined (interface, Identification). The released parts keep their value, which the interface lists as an erratum.
     - The bench's ``ID`` checks on A1's RTL and netlists, fault ``lc_a1_old_id``
   * - V2
     - The overflow table of the channel mouths in the floorplan trials came from a script that was not kept, so no committed file reproduces it.
     - Medium
     - The measure is a committed script with a make target, rerun on both trials, and the table is regenerated from it.
     - ``make lc-mouth-overflow`` (bad input: the clock-tree database, which has no global route), the regenerated table of the record Derivative floorplan trials
   * - V3
     - The derivative has 997 hold buffers (1.07% of cell area) against 85 on stepping C, and no record gives their endpoints or their cause.
     - Medium
     - The first-pass record names the endpoint groups and the cause, with report lines, and what would remove them on a later base-layer spin. A0 and A1 keep them, because a metal stepping cannot remove cells, and they stay far under the 8% limit.
     - The record Derivative first full pass (Hold buffers)
   * - V4
     - The measured 31,782 cells after scan are 13.5% over the plan's estimate of 28,000.
     - Low
     - The plan states the measured size and why it exceeds the estimate: the queue's slot selects and read mux stay in logic.
     - None (document: plan, Low-cost derivative, Size and outline)
   * - V5
     - Detailed routing started with 1,129 tracks of global-route overflow in the mouths of d0 to d2. The router ended clean.
     - Low
     - None in A0 or A1, because the mouths are set by the base layers. It stays listed. A later base-layer spin tries wider mouths for d0 to d2, or a partial placement blockage there.
     - Open

A reviewer with no part in the A1 plan, given the requirements, the plan and the project, then worked cases through it, which gave M1 to M5. Cases worked with no fault:

- only bits 0 and 4 change, and bits 27 to 31 come from ``ID`` alone
- reads at 0x01D to 0x01F return the new value, and 0x020 stays refused
- back-to-back and refused accesses with a qualified term
- ``presetn`` alone, ``rst_n`` alone and both, and the first access after each
- scan shift, since the read-data flops keep their chains
- tie cells that only lose loads, with no contact or other base layer changed
- setup against the 8 ns APB budget, and hold at 60 ps, since every new path is longer than the one it replaces
- the frozen figures, the die and the cell limits

Planted faults are the ``[[fault]]`` entries of A1's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The plan took the ``ID`` term from a read-mux net ahead of the load logic of the read-data register, which is the bare decode of ``paddr[11:2]`` = 7. A refused write to ``ID`` (the bench writes 0xFFFF_FFFF there) then returns read data 0x0000_0011 instead of 0, and an idle bus left at 0x01C after another read sets the bits with no access. A term taken from another flop's D net fails a register-by-register proof on the state ``q30 = 1, q0 = 0``.
     - High
     - The term is the load data of bit 30 after the write and error gating and ahead of the hold (``u_apb._0139_``), OR'd at the data pins of bits 0 and 4. That equals an OR into their load data ahead of the hold, because the term is 0 outside the setup edge (plan, Derivative metal stepping A1). The interface states when the read-data register loads and that it holds between accesses.
     - The bench's new cases in ``regs``: a refused write to ``ID`` with read-data and ``pslverr`` checks, an idle bus left at 0x01C after another read followed by reads of every register, and reads of every register before and after a read of ``ID``. Faults ``lc_a1_bare_decode`` and ``lc_a1_other_register``. The routed A1 netlist proved equivalent to the patched RTL (``make checks-lc-a1``)
   * - M2
     - Release 1.3 recorded no digests of the derivative. If a rebuilt A0 differed from the released one by one cell, the ``[frozen]`` start, ``base_layers`` and the mask XOR would all compare against the rebuilt A0, and nothing would catch that A1's metal masks no longer fit the released base layers.
     - Medium
     - A0's synthesized and routed netlists, DEF and GDS (time stamps cleared) have digests from a clean build of release 1.3's commit ``489957e``. ``make same-design`` holds A0 to them with A, B and C, ``same-design-a0`` does so before the first A1 stage, and the mask XOR reads that GDS.
     - ``runs/release_1.3.sha256``, ``make same-design`` (bad input: ``same-design-bad``), ``same-design-a0`` (4 of 4 files equal in the first A1 build)
   * - M3
     - The review took the read-data registers to lie in the south band under the SRAM column, 200 to 250 um from the nearest spare cluster, so each tap would add 40 to 65 fF. A drive-1 single-stage driver then reaches 0.84 to 1.28 ns at the slow corner, over the 0.75 ns limit, and the ECO may not resize it.
     - Medium
     - Taps are chosen by their driver's slow-corner transition with the new leg, estimated before routing, and a miss is listed with its figure (plan, Tap rule). In the first build the flops sit at y = 20 to 50 um and the chosen cluster about 70 um from them, and every tap and new net meets the limit: the chosen term tap 0.163 ns (``and2_1``, against 0.328 ns for the ``buf_1`` after it), the old data nets 0.256 and 0.128 ns, the new nets 0.104 to 0.128 ns.
     - The map stage's estimates (``make eco-lc-a1``)
   * - M4
     - Sign-off's bench check runs the RTL, and two of the planned faults exist only in the ECO netlist, so declared against the bench they could never fail.
     - Low
     - The RTL fault (A1's RTL with A0's ID) is declared against the bench. The two netlist faults rebuild the ECO stages in the fault copy and are declared against the netlist simulation.
     - The fault declarations of A1's sign-off configuration
   * - M5
     - The plan changed the bench in place for A1's ID, where the requirements ask for an ECO's test change as a patch in ``eco/`` on a copy.
     - Low
     - A1's expected ID is a patch that ``make rtl-lc-a1`` applies to a copy of the bench. The bench itself only grows cases that every level runs.
     - The bench patch ``eco/lc_a1_expected_id.patch``

V5 stays open until a base-layer spin, and A0 and A1 keep the hold buffers of V3. In the clean build of release 1.4, A1 was signed off, and all three planted faults were caught: A0's ID by the bench, the bare-decode term by the netlist simulation of the ``regs`` run (read data 0x11 in the first idle cycle at 0x01C), and the term in ``LAMBDA`` by the netlist simulation. The routed transitions of the changed nets are at most 0.222 ns at the slow corner (M3).

Review of release 1.4 and of the speed grade (R, S)
---------------------------------------------------

Release 1.4 signed off A1 with no cell added, removed, resized or moved, 9 nets rerouted and masks Metal2 to Metal4 and Via1 to Via3. The review of what it landed read the ECO's map stage, the patches and planted faults, the run record, the README, the sign-off record and the layout picture, and ran no flow. It gave R1. A reviewer with no part in the speed-grade plan, given the requirements, the plan and the project, then worked cases through it at 148.5 MHz, which gave S1 to S3. These IDs are this section's own, and R1 and S1 to S3 of the first review above are other findings.

Cases worked with no fault:

- the cycle budgets at 148.5 MHz (4,852 cycles a CTU), since ``ctu_cycles`` and the 7-edge latency count cycles
- the slack of A0's worst paths less 1.740 ns
- SRAM input setup, and data and mask hold at the SRAMs, which do not depend on the period
- the time left inside for the ports (2.684, 2.284 and 1.884 ns for west, north and east)
- the crossings at 6.5 ns, since a held set is captured at least two periods of ``clk`` after launch
- the resets, since 80 ns covers two edges of both clocks
- static IR drop and scan shift at 25 MHz
- the λ recode registers, on the condition that they load at ``rst_n``, or the bench's reset runs would see an unknown recode

The review estimated the line buffer's read at about +0.6 ns with the early branch, from the library's clock-to-output. On A0's layout the path misses by 0.108 ns at 6.734 ns, because the 5% derate, the load and the read mux ahead of ``u_xbar.read_q`` take that margin away (record Derivative A0 at 6.734 ns, Line buffer read). The plan now gives the measured figure, and the read is left to the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``make same-design`` held steppings A, B and C and A0 to release digests, but A1 had none. A rebuilt A1 that differs from release 1.4 (after a router change, or with another spare chosen) would pass every check, and its masks would no longer be the released ones.
     - Low
     - A1's routed netlist, DEF and GDS (time stamps cleared) have digests from the clean build of release 1.4's commit ``8a99af5``, and ``make same-design`` holds A1 to them with the other released levels.
     - ``runs/release_1.4.sha256``, ``make same-design`` (bad input: ``same-design-bad``). The bad input mirrors a flop in revision A's DEF, so no bad input alters one of A1's files.
   * - S1
     - A0 starts at 55.99% of its core: 575,954 um2 of cells and 734,712 um2 of SRAMs in 2,340,913 um2 leave 245 um2 at 56%, under four scan flops. The λ recode alone needs 18 to 27 flops, synthesis at 6.734 ns sizes up the λ cone, and the floorplan check passes anything from 55% to 57%. A drop-in outline and the specification's 56% cannot both hold, and the plan counted hold buffers as an area lever although they come after the floorplan.
     - High
     - An area gate in the floorplan stage, right after synthesis and scan swap: cells after scan, SRAMs and the blocked part of the mouth blockages at most 0.560 of A0's core, without hold buffers. Area is recovered in synthesis and scan only. Otherwise the core grows in width by the least whole number of sites at the gate, the pins keep their sides and order, and the documents say that the part is not a drop-in (plan, Derivative speed grade, Area gate and outline). The die goal is the derivative's 2,444,000 um2, and ``[frozen]`` keeps ``ports`` and ``pin_order`` only. The first run gave 0.5676 and grew the core by 39 sites to 1370.88 um.
     - ``make lc-fast-area-gate`` (bad input: ``lc-fast-area-gate-bad``, a core one site wider than the gate gives, and the blockage west of the d1 mouth taken out), the die goal of the sign-off configuration. Final layout: see ``runs/lc_fast_layout.rst``
   * - S2
     - The plan widened the d0 to d2 mouths inside A0's outline. The column is 1,648.2 um in a 1,731.24 um core, so every row comes out of the 79.4 um south band and brings the column down beside the east pins at core y 0.5 to 74.0 um. At most 3.78 um can be gained against 318, 211 and 194 tracks of overflow. 397 of A0's 1,195 tracks lie outside the mouths, where neither remedy acts.
     - Medium
     - Wider mouths are struck. The mouths of d0 to d3 get partial placement blockages, 60 um west of the column at 50% density, counted in the area gate (11,328 um2 in the first run). d3 was added because trial t1, with blockages at d0 to d2 only, moved overflow into the d3 mouth. The overflow elsewhere gets a remedy named from the congestion map. In t1 about 600 of its 912 tracks outside the mouths lay in the east die margin beside the column, on Metal2 and Metal4, where clock-tree and buffered nets run between channels (plan, Derivative speed grade, Layout). Both are judged at global route before any detailed route.
     - ``make lc-mouth-overflow LC_BUILD=build/flow_lc_fast`` (bad input: ``lc-mouth-overflow-bad``, a database without a global route). Mouths, elsewhere: A0 798 and 397 tracks, t1 567 and 912, the released layout 516 and 1,043. No remedy outside the mouths was found, and the overflow stays open (``runs/lc_fast_layout.rst``, Overflow)
   * - S3
     - The project's power check failed only on an unreadable or mismatched report. A fast grade at 40 mW, 11% over the limit of A0's energy a cycle (36.07 mW), would pass it, and its bad input (a missing figure) never showed that a high figure fails.
     - Low
     - The check scales A0's figure by the ratio of the clocks and fails above it: 28.66 mW x 148.5/118 = 36.07 mW. Its bad input is a report 0.01 mW over the limit that its reference gives, beside the report without a figure.
     - ``make power-lc-fast`` (bad input: ``power-lc-fast-bad``). The first full run failed it at 36.42 mW, with the excess in the clock tree's drive-4 leaves, and the released layout passes at 34.29 mW (``runs/lc_fast_layout.rst``, Power)

The hold-buffer finding V3 of release 1.3 is fixed at its cause in the speed grade's layout, which is a new base-layer set: hold is repaired to the limit before routing and the SRAM branch kept its estimate, so the layout carries 508 hold buffers against A0's 997 (plan, Derivative speed grade, Layout). The overflow finding V5 is not fixed. The blockages cut the d0 to d2 mouths from 318, 211 and 194 tracks to 221, 170 and 60, but the total stayed at 1,559 tracks against A0's 1,195, because the wires between channels moved to the east die margin, and no remedy for that was found (``runs/lc_fast_layout.rst``, Overflow). A0 and A1 keep their buffers and their overflow.

Review of release 1.5 and of the low-power grade (R, P)
-------------------------------------------------------

Release 1.5 signed off the speed grade at 148.5 MHz with +0.162 ns of setup, 34.29 mW and the core grown by 39 sites at the area gate. The review of what it landed read the timing record of A0 at 6.734 ns, the recode change and its proofs, the speed grade's SDCs and settings overlay, its layout record and picture, the README and the sign-off record, and ran no flow. It gave R2 to R5. A reviewer with no part in the low-power plan, given the requirements, the plan and the project, then worked cases through it, which gave P1 to P5. These IDs are this section's own, and R2 to R5 of the first review and R1 of the section above are other findings.

Cases worked with no fault:

- the measurement of the power goal: the same six-CTU workload run at the SDC period and the typical corner that gave A0's 28.66 mW, with the gated clocks counted
- scan shift with each gate's test enable from ``scan_en``
- the asynchronous resets and the take-up of a configuration set behind the gates
- gates on register banks beside the early SRAM branch, since the offset loop delays only the register tree
- the area gate with gated banks
- the limits against the plan: the clock, the 8 ns bound, the die of 2,407,000 um2, the cycle goals, and 26.4 mW as 0.92 of 28.66 mW

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2
     - The requirements ask for a short README with one small layout picture. The README had grown to 48,556 characters with six pictures and a section for each release, so the current targets stood below five release sections.
     - Medium
     - The README is cut to about a page: what the block is, one small picture, a table of each level's targets against its measured figures with the run, what is open, and how to build. Each release's notes moved unchanged into a document of their own under ``doc/releases``, and the command table, CI and bad inputs into the build notes (Building and checking).
     - The README (5,248 characters, one picture) and the release notes of releases 1.0 to 1.5 (Releases). Nothing checks the README's length.
   * - R3
     - The speed grade's overflow record tried only layer adjustments and relief of the east die margin. Both move wires, not the nets that join two channels round the SRAM column's east end, which the record named as the cause.
     - Medium
     - The low-power grade takes the cause: its clock tree stage feeds every channel through its own mouth, so no clock branch joins two channels round the east end, and the mouths get partial blockages paid for from area (plan, Derivative low-power grade, Layout).
     - ``make lc-lp-mouth-overflow``, ``make lc-lp-clock-channels`` and the congestion map at global route (record Low-power grade layout, Overflow): 914 tracks against A0's 1,195 and no clock net joining two channels, so the overflow is less but not gone, and stays open
   * - R4
     - The speed grade had no release digests, so a rebuilt speed grade that differs from release 1.5 would pass every check.
     - Low
     - The speed grade's routed netlist, DEF and GDS (time stamps cleared) have digests from the clean build of release 1.5 (``d04dcc9``), and ``make same-design`` holds it to them with the other released levels.
     - ``runs/release_1.5.sha256``, ``make same-design`` (bad input: ``same-design-bad``)
   * - R5
     - ``make same-design-bad`` altered a file of revision A only, so a manifest of a later level that is never read would not be caught.
     - Low
     - The bad input mirrors the first scan flop in the routed DEF of each of the six levels held (A, B, C, A0, A1 and the speed grade), and each level's manifest must fail on its own DEF. The target fails if one of them is not caught.
     - ``make same-design-bad``. All six altered DEFs were caught in the run of the commit that made the change.
   * - P1
     - The plan kept A0's outline and column with no blockages, which is A0's own case of 1,195 tracks (798 at the mouths), and moved the wires that join two channels to the west of the column. The speed grade's record shows that move twice, 1,488 to 1,520 and 1,181 to 1,334 tracks, shifted to the mouths. Three attempts would repeat a remedy that had already failed.
     - High
     - Partial blockages at the d0 to d2 mouths, paid for from the area that gating frees (an 18.1 um2 hold multiplexer for each gated bit) and counted in the area gate. The east margin stays open to data nets, and the clock branches round the east end are removed by the channel feeds. The combination is judged at global route before any detailed route (plan, Derivative low-power grade, Layout).
     - ``make lc-lp-mouth-overflow``, ``make lc-lp-clock-channels`` and the congestion map at global route (record Low-power grade layout, Overflow): 914 tracks against A0's 1,195 and no clock net joining two channels, so the overflow is less but not gone, and stays open
   * - P2
     - The plan allowed clock gates on SRAM clock pins. The SRAMs' clock pin draws no energy while their enables are low, so a gate adds about 16 fJ a cycle for each SRAM. The flow's SRAM branch also reconnects every SRAM clock pin, which would leave an RTL gate driving nothing and make the synthesized and routed netlists differ.
     - Medium
     - No SRAM clock gates. SRAM access energy is taken as fixed by the function.
     - The RTL: the 34 gates of ``rtl_lc_lp/`` clock register banks only (plan, Derivative low-power grade, Clock gates)
   * - P3
     - The budget counted on drive-2 leaves, which A0 was taken to have already, and on A0's 981 spare hold buffers, which the workload puts at about 0.3 mW. The speed grade saved 10.8 of its 12 pJ a cycle in the clock tree for a cause that no record gave, and downsizing gave 1.8% of logic power. Gating was left to supply 0.5 to 1.8 mW with no record sizing it.
     - Medium
     - The first step finds the cause of the tree's saving and budgets the 2.26 mW by group from the breakdown and the banks' load rates, before any change. Hold buffers are counted at the margin actually used.
     - Record Derivative A0 power by group, made by ``make lc-lp-power-record`` (bad input: ``lc-lp-power-record-bad``, every register 1% over in A0's table)
   * - P4
     - Sign-off compares the netlist with the low-power RTL itself, the bench is locked, and no run exercises the merge's port hold (A1-3). A gate on the merge's pin-row registers whose enable misses a load during that hold would pass every check, and the plan let a written reason stand for the proof against A1.
     - Medium
     - The proof against A1's RTL is required for every gate: sequential equivalence that takes each gate as a load enable, or for each gate a k-induction proof that its bank holds under A1's next state while its enable is low. Each gated unit gets a planted fault that drops one load condition from a gate's enable and must fail the proof (plan, Derivative low-power grade, Proof against A1).
     - ``make lc-lp-proof``, with ``tests/cases/lc_lp_data_without_candidate.patch`` and ``tests/cases/lc_lp_skid_stalled_load.patch`` as its bad inputs, which must also fail the bench
   * - P5
     - The floorplan stage's area gate grew the core on a miss and the flow went on, so a miss by a few um2 would run a full layout and fail only at sign-off's frozen outline.
     - Low
     - The low-power settings set ``gate_outline_fixed``, which makes a miss an error that stops the floorplan stage.
     - ``make lc-lp-area-gate-stop-bad`` (full blockages 400 um west of the d0 to d2 mouths, and the stage must stop before it writes a floorplan), and ``make lc-lp-area-gate-bad`` (settings that leave the outline free). The first floorplan run started at 0.5518 and kept the outline.

The power record found that A0's tree does not have drive-2 leaves throughout, as the plan and P3 assumed. 208 of its 1,566 leaves are drive 4 or 8, the builder's own choice, and with the larger number of leaves that is the cause of the speed grade's lower tree (record Derivative A0 power by group, Clock trees). The same record puts A0's hold buffers at 0.066 mW, not about 0.3 mW.

Review of release 1.6 and of the verification on every level (P6, W)
---------------------------------------------------------------------

Release 1.6 signed off the low-power grade on A0's outline. The review of what it landed read the closing record, the README, the layout picture, the settings overlay and the clock-channel check, and ran no flow. It gave P6, which continues the P rows above. A reviewer given the requirements, the plan and the project then read the interface, the testbench and its notes against the requirements' rules on resets, on requests that meet and on a specification complete enough to verify from. It confirmed four gaps carried since release 1.2 and gave W1 to W5. Release 1.7 answers them with no change to any released design. The results on each level are those of the release's clean build (Releases, release 1.7).

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P6
     - The plan held the low-power grade both to A0's outline and to the requirements' 56% start. The gates free 27,532 um2 of cells, so the grade starts at 54.8% (55.2% with the mouth blockages), the outline check's band of 56% +/- 1% failed, and ``make signoff`` ended with an error on a release whose every sign-off level passed.
     - Medium
     - A level that keeps another level's outline is held to 56% as a ceiling through the area gate, and its start is reported (plan, Derivative low-power grade, Area gate). The grade's outline check holds A0's outline exactly, from the floorplan to the routed layout, and the start with the mouth blockages to at most 0.560 of A0's core.
     - ``make lc-lp-outline-check`` (0.548, 0.552 with the blockages), with ``make lc-lp-outline-check-bad``: 1,000 unplaced flops (start 0.583) and an outline one site wider, each caught
   * - W1
     - A ``COMMIT`` written as ``rst_n`` rises completes with ``pready`` and no ``pslverr``, but the register side holds ``commit_request_q`` in reset through its own synchronizer of the core reset for two ``pclk`` edges, so the commit is dropped. The interface said only that a commit written in reset is cancelled, and the only access after an ``rst_n`` release was a read of ``CTRL``.
     - High
     - Stating the drop as a window left a transfer that is accepted and lost. The RTL is mended (K1): the register side refuses a ``COMMIT`` write with ``pslverr`` while it sees the core in reset, and the interface gives the windows (Resets, Windows after a release).
     - ``rst_core`` (a commit at once after each of five releases), ``rst_min`` (the commit swept over 27 points from the assertion to four cycles after the release: 15 cancelled, 12 taken); faults ``c_core_reset_unsynced``, ``c_commit_window``
   * - W2
     - No reset landed while ``ref_ready`` held beats back, so a spill count or read pointer of the derivative's head queue that survived ``rst_n`` would send old beats after the restart and pass all twelve runs. Rows Q5 and Q6 named runs that do not make that case.
     - High
     - ``rst_core`` asserts ``rst_n`` for exactly 80 ns while ``ref_ready`` holds a beat inside a set, and again while spilled beats are read back, and the case must pass from its start after each.
     - ``rst_core`` on every level, ``make spill-probe`` (stall and spill in force on the derivative's four levels, bad input ``spill-probe-bad``); fault ``lc_spill_kept``
   * - W3
     - ``presetn`` alone clears the status snapshot, so a read of ``ACTIVE_SIZE`` or ``STATUS`` at once after its release returns 0, where the interface said the active configuration and position are kept. The bench's first read after the release waited past that window.
     - Medium
     - The interface states the window: answers at edges 3 to 5 after the release read 0, answers at 6 to 9 a snapshot that can date from the assertion, and from edge 10 the core as at any time. ``presetn`` also clears the read data.
     - ``rst_apb`` (at-once reads of ``ACTIVE_SIZE`` and ``STATUS``, kept values from answer edge 10, read data 0 from the assertion); fault ``c_snapshot_kept``
   * - W4
     - No run reached an enable clear or a commit meeting a CTU start. The interface gave no outcome for the enable and allowed either CTU for the commit, but every commit in traffic landed in mid-CTU, so a take that raced the CTU start or counted the generation twice would pass.
     - Medium
     - The interface gives both outcomes of an enable cleared near a CTU start, with ``STATUS`` showing which, and one generation step per commit (Requests that meet). The ``enable`` run clears ``CTRL`` and commits an unchanged set at drawn offsets around CTU starts.
     - ``enable`` (stops at the CTU 4 times and after it once, commits before the CTU 3 times and before the next twice, on every level); faults ``c_enable_late_start``, ``c_generation_twice``
   * - W5
     - After ``presetn`` the bench skipped the wait-state check for any access begun within three edges, and failed ``pready`` only when it rose early, so a register block that stayed in reset for ten cycles passed, and the interface's two ``pclk`` cycles could not fail in functional mode.
     - Low
     - Every access must be answered at the first edge at which the register logic is out of reset, edge 3 after the release outside test mode. More wait states and fewer both fail.
     - Every run (``apb_host``), with the at-once accesses of ``rst_apb`` and ``regs``; fault ``c_apb_reset_deeper``
   * - G1
     - Carried gap: no value was stated or checked for ``pready`` and ``pslverr`` between accesses.
     - Low
     - The interface's APB timing table gives ``pready``, ``pslverr`` and ``prdata`` in every cycle, and ``apb_host`` checks it in every cycle of every run.
     - Every run; fault ``c_pslverr_held``
   * - G2
     - Carried gap: ``presetn`` clearing the read data was checked only at power-up.
     - Low
     - ``rst_apb`` leaves ``PIC_SIZE``'s value in the read data before a ``presetn`` in mid-traffic, and the table check holds it to 0 from the assertion to the first answer.
     - ``rst_apb``, every run's table check
   * - G3
     - Carried gap: no run reaches the merge's port hold (A1-3).
     - Low
     - No run was found that reaches it, and no proof was made. A monitor bound into the walk counted no cycle in which a word or cost of the CU in progress waited on a held port in 498 runs on stepping C and A0 (the twelve lines, the seeds of Q2, 60 backpressure seeds a case, 200 runs with heavier stalls and overlaps, and 310 random cases of the model), nor on A1, both grades and A; the closest word came 15 cycles after a hold ended. A proof needs the assembler's ordering of sets against the mover's writes and was judged to take days. With the hold taken out of the walk all twelve runs still pass, so a fault in it would pass the bench. Open.
     - ``make merge-hold-probe`` (bad input ``merge-hold-probe-bad``); ``tests/cases/c_merge_hold_removed.patch`` passes the bench
   * - G4
     - Carried gap: the seven extra backpressure seeds of Q2 ran once and stayed out of every target, because sign-off allows twelve runs.
     - Low
     - A project target runs them on stepping C and the derivative's four levels.
     - ``make bench-q2``; bad input ``bench-q2-bad`` (A0's read-ahead fault fails all seven)
   * - G5
     - The speed grade's project simulation targets passed the 8.474 ns period, and the testbench notes did not say that sign-off adds each level's own period to its runs.
     - Low
     - ``make bench-lc_fast`` runs the grade at 6.734 ns, as its latency, reset and recode checks already did, and the notes say how sign-off sets the period (Testbench, Running).
     - ``make bench-lc_fast``
   * - G6
     - Nine readings of the specification, test mode among them, stood in the testbench notes and not in the interface.
     - Low
     - Each is stated once in the interface (Coding units and visit order, Malformed input, Registers, Resets, Test mode), and the notes point there.
     - The interface

``apb_rst_core_n``, ``presetn`` synchronized into the ``clk`` domain by ``u_rst_apb_core``, is connected to the register block and read by nothing there. Synthesis removes its two flops (no ``u_rst_apb_core`` cell in the routed netlists of A, C, A0 and the low-power grade of release 1.6). It stays in ``rtl/kosciuszko.sv``, ``rtl_lc/kosciuszko.sv``, ``rtl_lc_fast/kosciuszko.sv`` and ``rtl_lc_lp/kosciuszko.sv`` because the RTL of every released level is frozen. A later stepping can remove it.

Review rows Q5 and Q6 now name ``rst_core``'s reset in a stall and in a read-back, and the spill probe, which showed 21 spilled beats waiting and 2 reads in flight at the second. Q6's fault, a read-return stage out of the reset list, still cannot fail a run, because an 80 ns reset gives nine or more ``clk`` edges, which clear the stage through its input.

Review of release 1.7: the register side's core reset and STATUS.idle (K)
--------------------------------------------------------------------------

Three faults of release 1.7, against the requirements' reset rule and the interface's register rules, lie in the RTL that every level is built from. None could be stated away as a window, so the frozen RTL is mended by ``eco/core_reset_status.patch`` on a copy, which every level reads, and every level was laid out again (Releases, release 1.8).

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - With the core stopped and ``enable`` 0, ``rst_n`` alone for 80 ns, then ``LAMBDA`` = 300 and ``COMMIT`` = 1 with its setup phase in the reset or its transfer at the first or second ``pclk`` edge after the release: the write completed with ``pready`` and no ``pslverr``, and the set was never taken (generation 0, ``ACTIVE_LAMBDA`` 64). The register side held ``commit_request_q`` in reset while it answered the write as at any time, against the rule that no port accepts a transfer while the logic behind it is in reset.
     - High
     - The register side takes the core reset through a ``sync_bit`` on ``pclk`` whose clear is held inactive (two flip-flops without reset). While its output is low, ``COMMIT`` writes are refused with ``pslverr`` and change nothing. A commit pending when the register side first sees the reset is still cancelled.
     - ``rst_core`` (a ``COMMIT`` during ``rst_n`` and at once after each release, refused), ``rst_min`` (the 27-point sweep: 6 cancelled, 18 refused, 3 taken; the case above with its transfer at edges 1 and 2; answer edges 1 to 4 after the assertion and 1 to 8 after the release), ``rst_apb`` in test mode, and ``apb_host``'s ``pslverr`` model in every run; faults ``c_commit_in_reset``, ``c_core_reset_unsynced``, ``c_commit_window``
   * - K2
     - ``u_rst_core_apb`` asserted ``core_rst_apb_n`` at once from ``rst_n``, and it cleared ``snapshot_q``, ``status_ack_q``, ``commit_request_q`` and the acknowledge synchronizer through their clear pins, while ``prdata_q``, which only ``presetn`` clears, loaded from them through the read mux. A read answered as ``rst_n`` fell could take a mix of the old snapshot and zeros, or go metastable (a snapshot of generation 0x85 at column 17 reading as 0x05 at column 1). Sign-off's crossing entry for the resets covers their release, not this assertion into another reset's data, and sign-off does not judge reset-domain crossings.
     - High
     - No ``pclk`` register is cleared at once by the core reset. The snapshot, the commit request and the handshake flip-flops are cleared on the clock edge by the same synchronized view of the reset as K1, and the two synchronizers of the ``clk`` side's levels take ``presetn``'s reset alone. The core reset's ``pclk`` synchronizer is not bypassed in test mode, because its output is now data.
     - ``make reset-domains`` (every level passes), ``make reset-domains-bad`` (revision A's frozen RTL: ``prdata_q`` takes data from ``commit_request_q``, ``snapshot_q`` and the acknowledge synchronizer), ``make reset-domains-inline-bad`` (the view's two flip-flops written outside a synchronizer wrapper, and the commit acknowledge read without its synchronizer). A zero-delay simulation cannot show the fault.
   * - K3
     - After both resets, with ``enable`` 0, ``LAMBDA``, ``COMMIT`` = 1 and 16 reads of ``STATUS``, 500 times: 75 of 8,000 reads, in about one take in seven, showed the new generation with ``running`` 0 and ``idle`` 0. ``idle_q`` was set from the CTU boundary, which excludes the cycle after a take. In the take's own cycle ``STATUS`` could also show the new generation and size with a position outside the new picture.
     - Medium
     - ``idle_q`` follows ``in_ctu_q`` alone. ``STATUS`` takes its position from new outputs of the walk, which show CTU (0, 0) in the cycle after a take whose size puts the stopped position outside the picture, so every snapshot shows the next CTU.
     - ``regs`` (500 takes of a stopped core, each with 16 reads of ``STATUS``, and 40 takes at the end of CTU 0 with a size that puts CTU (1, 0) outside the picture); faults ``c_idle_after_take``, ``c_status_position_late``

The mended RTL added 812 um2 of cells to A0's synthesis, about 280 um2 of them in the two flip-flops and the position selects, the rest being the spread of synthesis. Sized afresh at 56%, revision A's and A0's cores would have grown by one site and their dies over their limits, and every pin of the low-power grade's drop-in would have moved. A fix after the RTL freeze keeps the frozen outline, so A and A0 now start at 0.5603 of their cores, over the requirements' 56% by 740 and 585 um2 of cells. This stays open.

