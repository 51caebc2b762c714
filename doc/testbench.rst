Testbench
=========

The top-level testbench ``kosciuszko_tb`` drives the block from its ports alone, as its neighbours and the APB host would. It was written from the Kosciuszko-MD interface specification, not from the RTL. The block stands once, as ``dut``, with the scan inputs held at 0 except ``test_mode``, which one run raises. Around it sit the RDO engines, the reference-set sink and the decision sink (``neighbours``), which replay one case of ``tests/cases`` and compare everything that the block sends, and an APB requester (``apb_host``).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``tb/kosciuszko_tb.sv``
     - Clocks, resets, the block, the test sequences and the watchdog
   * - ``tb/neighbours.sv``
     - Engines, sinks, case loading, the port checks and the throughput figures
   * - ``tb/apb_host.sv``
     - APB accesses and the ``pready`` checks
   * - ``tb/bench_pkg.sv``
     - Register map, reset values and helpers
   * - ``tb/sg13g2_slgcp_1.sv``
     - Functional model of the kit's clock gate cell, for Verilator builds outside sign-off

Cases
-----

A case is written by the model's case generator and holds four ``$readmemh`` files:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Contents
   * - ``cfg.hex``
     - 32-bit words: width, height, lambda, number of CTUs, the CTU index (counted from the first CTU of the run) from which a second configuration applies or ``ffffffff``, its width, height and lambda, then the numbers of sets, beats and engine entries, and flags (bit 0 malformed input, bit 1 a wrong depth tag, bit 2 a CU without ``cand_last``, bits 3 to 5 the engine behaviour below)
   * - ``engine.hex``
     - 76-bit engine entries in visit order: [75:72] kind (1 candidate word, 2 candidate word with ``cand_last``, 3 cost), [71:64] word address, [63:0] data
   * - ``ref.hex``
     - 132-bit beats of every set in order, [128] ``ref_last``
   * - ``dec.hex``
     - The decision words in order

When a case is loaded, the bench cross-checks it against the specification before it trusts it. Sets are counted from ``ref_last``, each set's length must match the depth in its header, and the evaluated CUs of each CTU, computed from the picture size, must match both the headers and the CTU fields of the decision words. The bench also finds the malformed CUs itself (a cost whose depth tag differs from the set's depth, or a CU without ``cand_last``) and compares them with the flags.

Most costs are drawn so that the decisions come out as the case's target tree wants, by a random margin. Some cases also decide nodes by a margin under 32 on either side, with bit 5 of ``J`` set where split wins and clear where it loses, so that an error of 32 in ``J`` turns the decision:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Nodes with a margin under 32
   * - ``nested``, ``paused_last``
     - Every node of depth 0 to 2
   * - ``backpressure``
     - The 64x64 and 16x16 nodes
   * - ``commit``
     - The 64x64 nodes

The engines answer set ``k`` with the entries of CU ``k``: its candidate words on ``cand_valid`` and its cost on ``cost_valid``. The two channels are separate sources, each in visit order. By default a CU's words wait for the cost of the CU before, and its cost waits for its last word, so only one channel is valid at a time. Each channel offers its next entry in the cycle after its previous transfer, unless a test asks for pauses or holds the engines before a given entry. A core reset restarts the expected streams from the first set, because the core restarts at CTU (0, 0).

Three options let the channels overlap:

- With ``words_ahead`` the candidate channel goes on to the next CU's words once the last word has been transferred, while the cost still waits. A CU without ``cand_last`` never lets the next CU's words ahead, because the block could not tell where it ends.
- With ``overlap_percent`` each CU draws how its cost is offered against its words. After its last word is the default. The other four ways are drawn in equal shares: with the first word, which the engine raises after one to four idle cycles; with a drawn word between the first and the last; beside the last word, in the cycle that it is first offered; or while the last word waits.
- With ``pause_percent`` a last word that rises beside its cost is first held back by one to four cycles.

A cost offered ahead of its last word stays on the port through every pause of the words that follow it, so the block sees a waiting cost beside gaps of one or more cycles inside its CU. These draws come from a seeded sequence of their own, so the other pauses and the ready stalls of a seed do not move with them. A CU without ``cand_last`` offers its cost only after all its words.

Flags in ``cfg.hex`` fix the way for every CU of one case, and hold until the next case is loaded:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Engines
   * - 3
     - Every cost beside its CU's last word
   * - 4
     - With bit 3, that last word held back by a pause of one to four cycles first
   * - 5
     - Every cost raised with its CU's first word after one to four idle cycles, and a pause of one to three cycles after half of the words

Checks in every run
-------------------

- Every reference beat and every decision word equals the case data. A mismatch prints the beat or word index, the set, its section and CU, and the expected and received values. Unknown bits count as a mismatch.
- A valid holds its data until the transfer (``ref_valid``, ``dec_valid``).
- No candidate word or cost is accepted for a CU before its set has arrived in full.
- No cost is accepted before the edge after its CU's last word, so a cost and its last word on the same edge are an error. No cost is accepted for a CU that sent no ``cand_last``, because the port holds such a CU until ``rst_n``. No word is accepted before the cost of the CU before, and a word on the same edge as that cost is in order.
- A set is offered before the previous CU's cost only when its CU is that CU's first child.
- A decision word is offered only after the last cost of its CTU, and no beat or word is offered beyond the case.
- While ``rst_n`` is low, ``cand_ready``, ``cost_ready``, ``ref_valid`` and ``dec_valid`` are low. While ``presetn`` is low, and at the first two ``pclk`` edges after its release, ``pready`` is low. In test mode only the first condition holds.
- ``apb_host`` holds ``pready``, ``pslverr`` and ``prdata`` to the interface's APB timing table in every ``pclk`` cycle, half a cycle after each edge. Between accesses, in the setup phase, in wait states and after the transfer edge, ``pready`` and ``pslverr`` are 0 and ``prdata`` holds the data of the last answer, which the host models. While ``presetn`` is low and at edges 1 and 2 after its release all three are 0. A write or a refused access is answered with read data 0. A sample taken in the time step of a ``presetn`` change is not judged, because the reset reaches the outputs only after the bench's processes of that step.
- ``apb_host`` also follows the register side's view of the core reset. The view falls after ``pclk`` edge 2 from the assertion of ``rst_n`` and rises after edge 4 from its release, in test mode as well, counted from the first edge after the change. A ``COMMIT`` write answered while the view is low must return ``pslverr``, and one answered at any other edge must not. When ``rst_n`` changes in the time step of a ``pclk`` edge, the count can be one off, so the answers are judged again only from the sixth edge after that change. The model holds for resets of two ``pclk`` edges or more, and the bench makes no shorter one.
- Every access is answered at the first edge, from the end of its setup phase, at which the register logic is out of reset: edge 3 after the release of ``presetn`` in functional mode, edge 1 in test mode, else the edge that ends the setup phase. More wait states fail, and so do fewer. A refused access returns ``pslverr`` with read data 0.
- After the last CTU the core stops, ``STATUS`` shows it idle at the next CTU with the expected generation and error flags, and no further set leaves.
- A watchdog fails the run after 30,000 ``clk`` cycles without any transfer on any port, or after 6 ms of simulated time.

At its end every run prints how many costs were offered in each way, the cycles with both west channels valid, and the cycles in which a cost waited through a pause of its CU's words. It also counts the 8x8 costs raised with their first word after an idle cycle, the last words raised beside their cost after a pause (and of those, the ones that close a CTU's root), and the cycles in which a cost stood beside its CU's waiting last word with ``cand_ready`` low, with each such CU and the number of nodes that its cost closes. A case with bit 4 fails the run if no root-closing CU had its last word paused, and a case with bit 5 if no 8x8 CU had its cost raised with its first word after an idle cycle, or no cost waited through a pause.

From a random start a synchronized reset can already be low and so make no edge, and the registers behind it clear only at the first clock edge. The port checks therefore start two edges of each clock into the first reset. Every later reset is checked from its first edge.

To end a run the engines hold the first CU of the last CTU until ``STATUS`` shows that the core has seen ``enable`` cleared, because a CTU at the picture corner can be shorter than that crossing. The workload leaves this hold out and clears ``enable`` when the last CTU's first set arrives.

Runs
----

Each run is one line of plusargs. The design descriptions of both steppings and ``tools/sim.mk`` list the same twelve. ``+period_ns`` sets the ``clk`` period (8.474 ns), ``pclk`` runs at 20 ns with a phase that follows ``+seed``.

.. list-table::
   :header-rows: 1
   :widths: 18 40 26 16

   * - Run
     - Stimulus
     - Checks beyond every run's
     - Covers
   * - ``+test=workload +case=workload``
     - 192x120, two pictures, 12 CTUs. Engines and sinks answer at once.
     - Prints ``FIGURE ctu_cycles`` and ``FIGURE copy_fetch_cycles``, and gives the activity for power.
     - Throughput figures; R1 to R4, R7, S1 to S3
   * - ``+test=backpressure +case=backpressure +seed=1`` and ``+seed=2``, ``+test=backpressure +case=workload +seed=3``
     - Random pauses before every ``cand_valid`` and ``cost_valid``, random stalls of ``ref_ready`` and ``dec_ready`` (some long), first candidate word offered before its set. Even seeds raise a ready only after its valid. ``dec_ready`` is held low from the start until CTU 1 has closed. Half of the CUs offer their cost ahead of their last word (with the first word after idle cycles, with a drawn earlier word, beside the last or while it waits, in equal shares), half of the last words beside their cost come after a pause, and the next CU's words go ahead of a waiting cost.
     - Decision 0 stays offered, and no set of CTU 2 leaves while it waits. No cost is taken before the edge after its last word.
     - Handshake rules; Requests that meet (ready low, early valid, ``cost_valid`` early); one decision word waiting; A2-2, C1, C2
   * - ``+test=rst_core +case=defaults``
     - ``rst_n`` alone during a set of CTU 1 with decision 0 held back, then during the candidate words of a CU with a commit pending. A candidate word is offered from the first cycle after release. Then ``rst_n`` for exactly 80 ns while ``ref_ready`` holds a drawn beat (5 or later) of a drawn set of CTU 0 or 1 for 20 to 219 cycles, and again, with the core disabled, after CTU 1's 64x64 set (set 85) has been held at beat 0 for 300 to 499 cycles and 9 to 20 of its beats have transferred since, so that on the derivative the beats past the head queue's 8 slots are being read back from the SRAMs. After each of the five releases a ``COMMIT`` of a pending set that is not the default starts in the first ``pclk`` cycle, is answered at edge 1 and transfers at edge 2.
     - ``STATUS`` and ``ACTIVE_*`` read 0 in reset, a commit pending in reset is cancelled, a ``COMMIT`` written in reset is refused with ``pslverr``, the pending registers keep their values, the core restarts at CTU (0, 0) with the defaults, and the whole case passes from its start after every reset. The commit after each release is refused with ``pslverr``: ``COMMIT`` reads 0 at the next access, and ``ACTIVE_*`` show the defaults and the generation 0 after the window. The run prints, for each reset in a stall, the set, the beat, how long ``ref_ready`` was held low and how many beats transferred since.
     - Resets (``rst_n`` alone, first cycle after release, minimum length in a stall and in a read-back); W1, W2; Q5, Q6
   * - ``+test=rst_apb +case=workload``
     - First in test mode (``test_mode`` 1, ``scan_en`` 0) before the case: ``presetn`` with an access waiting, ``presetn`` with an access in the first cycle after release, ``rst_n`` with a ``COMMIT`` written in it, and a commit. Then five times ``rst_n`` for 80 ns with a ``COMMIT`` answered at edge 1, 2, 3, 4 or 5 after the release. Then in functional mode, ``presetn`` alone in CTU 1, with ``PIC_SIZE``'s value left in the read data before it, then with a commit pending in CTU 3 while the engines hold the CTU. After each release an access starts in the first cycle: a read of ``ACTIVE_SIZE`` after the first, of ``STATUS`` after the second. At the end, with the core stopped, ``presetn`` alone and a ``COMMIT`` started at once after it.
     - In test mode: ``pready`` low during ``presetn``, the access right after release without wait state, registers and ``STATUS`` at their reset values, the ``COMMIT`` in ``rst_n`` refused, and the commit taken. After the five releases the ``COMMIT`` answered at edges 1 to 4 is refused and the one answered at edge 5 taken, judged 40 ``pclk`` cycles later as in ``rst_min``. Then the read data is 0 from the assertion of ``presetn`` to the first answer, the at-once read is answered at edge 3 with two wait states and reads 0, and from answer edge 10 on ``STATUS``, ``ACTIVE_SIZE`` and ``ACTIVE_LAMBDA`` show the case's configuration, the CTU in progress, the kept generation and ``running`` 0. The registers read their reset values, ``COMMIT`` reads 0, the core finishes its CTU and waits, keeps its configuration, position and generation, and resumes when enabled. The last ``COMMIT`` is answered at edge 3 and taken.
     - Resets (``presetn`` alone); test mode; R9; W3, W5
   * - ``+test=rst_min +case=defaults +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - Both resets for exactly 80 ns from a random start. Then ``rst_n``, ``presetn`` and both for exactly 80 ns, each swept from 0.1 ns to 260 ns after the edge that completes a commit, in steps of 2.9 ns, which places the assertion in every cycle of the commit handshake and of a status snapshot transfer. CTU 0 runs after each sweep. Then a fourth sweep: ``rst_n`` alone for exactly 80 ns, released away from the ``pclk`` edges, with a ``COMMIT`` of a set that is not the default started at three drawn points of every ``pclk`` cycle from the assertion to four cycles after the release (27 points, answered at edges 1 to 4 after the assertion and 1 to 5 after the release). Then ``LAMBDA`` = 300 written and a ``COMMIT`` started while ``rst_n`` is asserted, three times: answered in a reset of 320 ns, transferred at edge 1 after the release of an 80 ns reset, and transferred at edge 2. Then a ``COMMIT`` of a drawn set answered at each edge from 1 to 4 after the assertion of an 80 ns ``rst_n`` and 1 to 8 after its release, twice each (24 points). Then ``ACTIVE_SIZE`` read at each of these 12 edges, each after a drawn set has been taken. The whole case at the end.
     - After each reset of the first three sweeps: ``COMMIT`` reads 0, ``ACTIVE_*`` and the generation hold the old or the new set whole (the defaults after ``rst_n``), and a new commit is taken. Every ``COMMIT`` of the later parts is judged by its answer edge, counted from the last change of ``rst_n``: at edge 1 or 2 after the assertion it is accepted and cancelled, from edge 3 after the assertion to edge 4 after the release it is refused with ``pslverr``, and from edge 5 after the release it is taken. ``COMMIT`` reads 0 at once after a refused write and 1 after a taken one, and 40 ``pclk`` cycles later ``COMMIT`` reads 0 and ``ACTIVE_*`` and ``STATUS`` show the new set with generation 1 for a taken write, the defaults with generation 0 otherwise. The run prints the points of each outcome: 6 cancelled, 18 refused and 3 taken in the fourth sweep, 4, 12 and 8 in the edge sweep, and the three writes in reset refused. ``ACTIVE_SIZE`` reads the set taken before, the default size or 0 at answer edges 1 to 3 after the assertion, 0 from edge 4, 0 at edges 1 to 5 after the release and the default size from edge 6.
     - Resets (minimum length, windows after a release); R9; W1
   * - ``+test=regs +case=commit``
     - Every register, the accesses to ``ID`` below, aliases of ``paddr[1:0]``, unlisted addresses, writes to read-only registers, sizes out of range, ``COMMIT[1]`` alone, 257 commits. Then 500 takes of the stopped core at CTU (0, 0), each a drawn gap of 0 to 3 ``pclk`` cycles, a ``LAMBDA`` write of a drawn value and a ``COMMIT``, followed by 16 reads of ``STATUS`` back to back. Then the case, with the second configuration committed while the engines hold CTU 2. Then 40 times: a core reset, CTU 0 of the case with ``enable`` cleared while the engines hold its last cost, a pending size of width 8 to 64 that leaves CTU (1, 0) outside the picture, and ``STATUS`` read back to back from the release of that cost until the take has shown four times.
     - Reset values, ``pslverr`` with read data 0 and no change, read data held while the bus is idle, bits [2:0] and [18:16] of ``PIC_SIZE`` read as zero, generation modulo 256, a second commit while pending ignored, pending writes kept out of the held set, the set taken at the CTU 3 boundary. Around each take of the stopped core every ``STATUS`` read shows ``running`` 0, ``idle`` 1 and CTU (0, 0), with the old generation and then the new, which shows within the 16 reads. Around each take at the end of CTU 0, reads of the old generation show ``running`` 0 in CTU (0, 0) or at CTU (1, 0), and every read of the new generation shows ``running`` 0, ``idle`` 1 and CTU (0, 0) of the new picture, the new set is active, and no set of the next CTU leaves. At the end, a read under way when ``presetn`` is asserted is answered at edge 3 with the reset value, and reads whose setup phase ends at edges 2 and 3 take exactly one and no wait state.
     - Registers; Identification; Configuration commit; APB timing; R8, M1; W5
   * - ``+test=edges +case=edges_a,edges_b,size_restart``
     - Three cases behind a core reset. In ``edges_a`` and ``edges_b`` a second picture size is committed before their CTU (0, 0), including 8x8 pictures. ``size_restart`` runs 192x128 and commits 128x64 before CTU (1, 1), which lies outside the new size.
     - Beats and decisions at picture edges and with unavailable neighbours. After ``size_restart``'s commit the core starts CTU (0, 0) of a new picture, not CTU (1, 1).
     - Coding units and visit order; Availability; Configuration commit; R4, S2, S3
   * - ``+test=malformed +case=malformed``
     - A cost with a wrong depth tag in CTU 0, then a CU without ``cand_last`` in CTU 1, whose cost is offered after its words and held. The engines hold before each malformed cost. Then ``enable`` cleared, ``rst_n`` alone for 80 ns, and CTU 0 of the case again. Words and costs offered before the case and while the core is stopped.
     - ``err_depth`` is clear before its cost and set after it, and traffic continues and matches. For the CU without ``cand_last``: for 4,000 cycles, longer than a CTU and well within the watchdog, ``cost_ready`` stays low, no cost is taken and no decision is offered, and ``STATUS`` shows the core running in CTU 1 with ``err_last`` clear. After ``rst_n`` the core is idle at CTU (0, 0) with the defaults and no flags, and CTU 0 runs again and matches. ``COMMIT[1]`` alone leaves the flags, with ``COMMIT[0]`` it clears them. Stray words are not accepted.
     - Malformed input
   * - ``+test=nested +case=nested,merge_hold,cost_beside_last,paused_last,cost_first_word``
     - Nested splits, inner corners and CTU corners, with margins under 32. Then, behind a core reset, ``merge_hold`` at 88x120: 16x16 nodes won by split (and one kept whole), each followed by a 16x16 node that crosses the picture edge, so the first 8x8 child's set and words follow the merge's cost with nothing between. In CTU (1, 1) the 8x8 CU at (16, 48) is the only inside child of its 16x16 node and closes three nodes. Engines answer at once and send border words from the highest address down. Then, behind another core reset each, ``cost_beside_last``: the same CTUs and costs, with every cost offered in the cycle that its CU's last word is first offered (bit 3). ``paused_last``: the CTUs of ``nested``, with every last word held back by a pause and then offered together with its cost (bits 3 and 4), so the CTU's last CU (Q333) closes the root that way. ``cost_first_word``: 128x64, two CTUs, with every cost raised together with its CU's first word after idle cycles and pauses between the words (bit 5).
     - Beats and decisions. The later sets show the merged borders and start states, which a candidate write into the copy under merge would change. The run fails unless a CU that closes nodes has its cost offered beside its last word, a root-closing CU beside a paused last word, and an 8x8 CU with its first word after an idle cycle. It prints the cycles in which a cost stood beside a last word with ``cand_ready`` low, and says so when there were none.
     - R1, R2, R3, S1; candidate writes beside merges; A1-3, A2-2, C1, C2
   * - ``+test=enable +case=workload``
     - ``enable`` cleared with the engines holding CTU 1, cleared and set again within CTU 2, and cleared while decision 4 waits for ``dec_ready``. Then at CTU starts 6 to 10, and after a minimum ``rst_n`` and a new start at CTU starts 1 to 10: the first start of each pass measures the time from the release of the last cost to the first set, and after it ``CTRL`` clears and commits of the unchanged set alternate, each access's transfer edge placed at a drawn offset of -4 to +4 ``pclk`` cycles around 70 ns before the expected first set.
     - ``STATUS`` running and idle, the CTU finishes and its decision is sent, no set of the next CTU leaves, and the core resumes at the next CTU. Near a CTU start the core stops either at that boundary (``STATUS`` idle at that CTU, none of its sets) or after that CTU (its sets and decision sent, idle at the next CTU), and no set leaves for 500 cycles after the stop. Each commit steps the generation exactly once, before that CTU or the next, with ``ACTIVE_*`` unchanged and the traffic matching. The run prints the outcomes and fails unless both enable outcomes were seen (4 at the CTU and 1 after it on every level).
     - Enable; Requests that meet; W4

Stepping C's port rule
----------------------

Stepping C keeps ``cost_ready`` low until its CU's ``cand_last`` has been transferred. The ready is registered, so the earliest cost transfer is the edge after the last word's, and the walk holds every word of the CU when it takes the cost. A CU that sends no ``cand_last`` holds the port until ``rst_n``. The bench checks the rule on the transfers: a cost on the same edge as its CU's last word or before it fails the run, and so does any cost of a CU without ``cand_last``.

Release 1.1 first proposed a one-cycle rule that kept ``cost_ready`` low only after a cycle in which a word stood on the port:
``cost_ready_q <= sets_ahead_next != 2'd0 && cost_room && (port_done_next || !cand_valid);``
It looks back one cycle alone. A cost raised together with a CU's first word after an idle cycle is accepted beside that word, and so is a cost that waits through a pause of its CU's words. A cost raised beside a last word that follows a pause is transferred on the same edge as that word, and when that CU is a CTU's last (Q333) the root's write-back comes 8 edges after the cost. Release 1.1's bench drew none of these, because it offered a cost ahead of its last word only while the words stood on the port without a break. The draws and the cases ``cost_first_word`` and ``paused_last`` now cover them, and the line stands as a planted fault.

Planted faults
--------------

A planted fault is a patch that is applied to a copy of the project, after which the bench must fail. The first one targets ``rtl/`` and the others stepping C's copy of the RTL (``build/rtl_c/rtl``, made by ``make rtl-c``).

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Patch in ``tests/cases``
     - Fault
     - Runs that fail
   * - ``cost_before_last.patch``
     - ``cost_ready`` rises whenever a set has left and the cost buffer is empty
     - On steppings A and B the same runs as without it, because their RTL already accepts such a cost (below)
   * - ``c_cost_before_last.patch``
     - ``cost_ready`` high through the candidate phase again, as in steppings A and B
     - ``backpressure`` seeds 1, 2 and 3, ``malformed`` and ``nested``, with the same messages as on steppings A and B
   * - ``c_ready_one_cycle.patch``
     - The one-cycle rule above
     - ``backpressure`` seeds 1 and 2 (the cost of CU 0 accepted before its last word) and seed 3 (CU 4), ``malformed`` (the cost of CU 138 accepted without ``cand_last``), and ``nested``, where ``paused_last`` has the cost of CU 0 accepted on the same edge as its last word. ``cost_first_word`` run alone fails on the cost of CU 0, accepted before its last word.
   * - ``c_late_take.patch``
     - The walk takes a cost one edge after it reaches the head of the cost buffer
     - All twelve, on the assertion in ``merge_xbar`` at the first root write-back of the run: "merge wrote its first word 8 edges after the cost, more than 7"

We applied each stepping C patch to a copy of ``build/rtl_c/rtl`` and ran the twelve runs on it. Sign-off's fault check on stepping C (``signoff run signoff/kosciuszko_c.toml --only faults``) passed all three. ``c_late_take`` is caught only by the RTL's own latency assertion, which the simulator keeps in a bench run. The bench sees the ports alone, and a cost taken one edge late changes nothing there.

Misses of steppings A and B
---------------------------

Steppings A and B keep the port fault, and five runs fail on their RTL (``rtl/``). They stand as listed misses of those steppings, whose RTL is frozen.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Failure
   * - ``backpressure`` seeds 1 and 2
     - The cost of CU 0 (CTU (0, 0), the 64x64 node) was accepted while its last candidate word had not been transferred.
   * - ``backpressure`` seed 3
     - The same for CU 4 (CTU (0, 0), depth 3 at (8, 0)).
   * - ``malformed``
     - The cost of CU 138 (CTU (1, 0), depth 3 at (24, 40)), which sent no ``cand_last``, was accepted.
   * - ``nested``
     - In case ``cost_beside_last``, the cost of CU 0 was accepted on the same edge as its last candidate word. Run alone on this RTL, ``paused_last`` fails the same way, and ``cost_first_word`` with the cost of CU 0 accepted before its last word.

Release 1.1's bench failed the backpressure runs on later CUs, and ``nested`` on the latency assertion in ``merge_xbar`` at a CU that closes nodes. The draws now offer a cost with a CU's first word, and the same edge now fails at the port, so each run stops at its first CU that meets the fault. ``malformed`` is new, because a CU without ``cand_last`` must now hold the port.

All five come from the port readies in ``qt_walk``. ``cost_ready`` is registered from the sets in flight and the room in the cost buffer alone, so it stays high through the candidate phase. A cost offered while its last word waits is accepted first, the port's CU parity flips, and the words still to come are taken as words of the next CU, so the CU ends without them and ``err_last`` is set. In a trace of release 1.0 with the order check turned into a note, the backpressure runs then sent a set whose coder state predates the CU's last words (the failing case of A2-2), or stopped on the watchdog. A cost accepted on the same edge as its last word sits in the cost buffer while the walk takes the word, so the walk takes the cost one edge later than the port did, and a chain closed by it writes its first word 8 edges after the cost.

Results on stepping C
---------------------

All twelve runs pass on stepping C's RTL (the bench built with Verilator against ``build/rtl_c/rtl`` as sign-off builds it). The workload run (``+test=workload +case=workload``) prints ``FIGURE ctu_cycles 3708`` against the specification's 3,850 and ``FIGURE copy_fetch_cycles 2066`` against its 2,200 for one set in flight, the same as on steppings A and B. Its engines raise each cost at the edge that transfers the last word, and stepping C raises ``cost_ready`` at that same edge, so the cost still transfers at the next edge, as on steppings A and B, and the rule costs the workload nothing. The twelve runs took 1.7 s of CPU together, against the bench's 40 s.

The overlaps that the runs drew on stepping C:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Run
     - Cost with the first word
     - Cost with an earlier word
     - Cost beside the last word
     - Last word paused, beside its cost (root)
     - 8x8 first words after an idle cycle
     - Cycles of a cost waiting through a pause
   * - ``backpressure`` seed 1
     - 14
     - 46
     - 44
     - 31 (1)
     - 10
     - 1,132
   * - ``backpressure`` seed 2
     - 21
     - 48
     - 39
     - 25 (0)
     - 12
     - 1,275
   * - ``backpressure`` seed 3 (case ``workload``)
     - 43
     - 123
     - 118
     - 81 (1)
     - 33
     - 2,442
   * - ``nested``
     - 170
     - 0
     - 547
     - 340 (4)
     - 128
     - 2,897

The other runs offer every cost after its last word. In ``nested`` the costs with the first word are those of ``cost_first_word`` (all 170 CUs, all 128 of its 8x8 CUs after an idle cycle), and the paused last words those of ``paused_last`` (all 340 CUs, and the root-closing Q333 of each of its four CTUs).

Sign-off's design, bench, coverage and mutant checks were run on stepping C (``signoff run signoff/kosciuszko_c.toml --only design,bench,coverage,mutants``). All twelve runs pass there, with the same workload figures. Stepping C's configuration leaves out the ``err_last`` branch below, with its reason, and the first column gives the figures with it left out and, in parentheses, before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measure
     - Stepping C
     - Release 1.0
   * - Lines covered
     - 99.576%, 1,408 of 1,414 (99.435%, 1,408 of 1,416)
     - 99.4%
   * - Branches covered
     - 99.436%, 705 of 709 (99.296%, 705 of 710)
     - 99.3%
   * - Mutants caught, all modules
     - 30 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 20 of 20

Five branches are not reached. The first is left out of stepping C's coverage (design review D2):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Place (stepping C's copy)
     - Why
   * - ``qt_walk.sv`` line 487, ``if (cost_take && !cand_done_q)``, which sets ``err_last``
     - The port takes no cost before its CU's ``cand_last``, so the walk never takes a cost ahead of the last word. The rule makes this branch unreachable.
   * - ``ref_assembler.sv`` line 966, the else arm of the set buffer count
     - ``REF_SETS`` is 1, so the count always wraps.
   * - ``merge_xbar.sv`` line 115 (``child_word``, ``word < 16``), line 966 (``SEQUENCE_WORDS`` in the pending address), ``ref_assembler.sv`` line 631 (``plane_trail`` after a flush)
     - Not reached by any run. The change of stepping C does not touch them.

Case ``size_restart`` was added to cover the branch of ``qt_walk`` that starts a new picture when a size is taken before a CTU outside it. No run reached it before, and it accounts for the three lines and one branch by which stepping C keeps release 1.0's figures after losing the ``err_last`` branch.

The surviving mutant holds ``sets_ahead_next != 2'd0 && cost_room`` at 1 in stepping C's new ready term (``qt_walk.sv`` line 543), so ``cost_ready`` follows ``port_done_next`` alone. It differs from the RTL only when a CU's last word has been transferred while the cost buffer holds two costs that the walk has not taken, since a CU whose last word has been transferred always has its set counted ahead. A probe of the walk's signals, which is not part of the bench, found no cycle of the twelve runs in which a cost waited in the cost buffer at all: the walk takes every cost in the cycle that it reaches the head of the buffer. A cost waits only behind a merge or behind its CU's words held by a merge, and every set that could lead to that is fetched after the merge has settled (A1-3). We found no input at the ports that reaches the mutant's difference. ``make mutant-92-proof`` then proved it equivalent by k-induction: a done west port always has its set counted ahead and room in the cost buffer (the walk with its west skid buffers, k = 1), given that the north port closes no set that was not requested, which the same target proves on the assembler with its north skid buffer (k = 4). ``make mutant-92-proof-lc`` proves the same on the derivative. Sign-off's mutant check still reports it as survivor 92 (19 of 20 control mutants caught), since it does not read the project's proof.

No run offers a cost while its last word waits with ``cand_ready`` low, on any stepping: every run prints 0 such cycles, and the draw for that way never takes effect. Once a CU's set has arrived, ``cand_ready`` falls only where a merge holds the copy that takes the word, and every CU whose words could meet such a hold has its set fetched after that merge has settled (A1-3).

Results on the low-cost derivative
----------------------------------

The bench is locked for the derivative, and its design description (``design_lc.json``) keeps stepping C's twelve runs. All twelve pass on its RTL, in sign-off's bench check (``signoff run signoff/kosciuszko_lc.toml --only lock,design,bench,mutants,coverage`` on commit ``e2eda5b``), with ``ctu_cycles`` 3,708 and ``copy_fetch_cycles`` 2,066, the same as on stepping C. The same run covered 99.579% of lines and 99.582% of branches, with the exclusion of stepping C's unreachable ``err_last`` branch, and caught 30 of 30 mutants and 19 of 20 control mutants. The survivor is stepping C's mutant 92 in the derivative's copy of ``qt_walk``.

A probe bound into the bench for one build, and not committed, counted what the runs do to the head queue. The workload run fills at most 7 of the 8 slots and never spills. The backpressure runs spill and read back 290, 140 and 498 beats (seeds 1, 2 and 3), and fill all 8 slots. No other run spills. Seven more backpressure runs (seeds 4 to 8 on their own case, 5 and 6 on the workload case), which review Q2 asked for, spilled 137 to 468 beats each and passed. Sign-off allows at most twelve runs, so they are not in the description.

Planted faults of the derivative target ``rtl_lc/head_queue.sv``:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Patch in ``tests/cases``
     - Fault
     - Runs that fail
   * - ``lc_beat_passes.patch``
     - A commit goes into the queue whenever there is room, even while earlier beats of its set wait in the SRAMs (review L1)
     - Every backpressure run, on a beat that does not match the expected one
   * - ``lc_read_before_commit.patch``
     - The read pointer may run one beat past the last spilled beat
     - Every backpressure run, at the first beat of the next set
   * - ``lc_lost_commit.patch``
     - A read takes the port even when a commit spills in the same cycle
     - Every backpressure run, on a beat that does not match the expected one

Each was applied to a copy of ``rtl_lc`` and run with all twelve runs and the seven extra ones above. The runs that never spill pass under all three, as they must.

Accesses to ID
--------------

The derivative's metal stepping A1 reads ``ID`` 0x4B4D_0111, where every earlier part reads 0x4B4D_0100 (the interface's Identification section). The bench keeps 0x4B4D_0100 in ``bench_pkg``, and A1's copy of the bench in ``build/rtl_lc_a1/tb`` gets the new value from ``eco/lc_a1_expected_id.patch`` when ``make rtl-lc-a1`` builds it. Nothing else in the bench differs between the levels.

The ECO ORs an ID term into bits 0 and 4 of the read-data register with spare gates. A term taken from the bare decode of ``paddr``, or one that reaches another register, shows only on accesses that ordinary register tests do not make. The ``regs`` run, which every design description holds, therefore starts with these accesses before any other read of ``ID``. They run twice, with the registers at their reset values and again with a pending set of 1768x1000 and lambda 0xFFEE, whose bits 0 and 4 are clear:

- Every register is read, then ``ID``, then every register again. The second reads must equal the first and the expected values. This is done once with an idle cycle between accesses and once back to back.
- 0xFFFF_FFFF is written to ``ID`` after a read of ``LAMBDA``, and back to back after a read of ``ID`` and after a read of ``PIC_SIZE``. Each write must return ``pslverr`` with read data 0, and the read of ``ID`` that follows must return the ID without ``pslverr``.
- After a read of ``LAMBDA``, ``PIC_SIZE`` or ``CTRL`` the bus idles for 8 ``pclk`` cycles with ``psel`` low and ``paddr`` at 0x01C (after ``PIC_SIZE`` also with ``pwrite`` high and ``pwdata`` 0xFFFF_FFFF). ``prdata`` must hold the data of that read in every idle cycle, as the interface's Registers section states for the read-data register. Every register is then read.

The run also idles the bus at 0x01C for 8 cycles straight after the reset, before any access, where ``prdata`` must stay 0.

Every write in every run also checks that its read data is 0.

All levels were run with the bench built by Verilator as sign-off builds it, each on its own design description:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Level and RTL
     - Runs passed
     - Runs failed
   * - Steppings A and B (``design.json``, ``rtl/``)
     - 7 of 12
     - ``backpressure`` seeds 1, 2 and 3, ``malformed`` and ``nested``, with the messages of Misses of steppings A and B
   * - Stepping C (``eco/kosciuszko_c.json``)
     - 12 of 12
     - None
   * - Derivative A0 (``design_lc.json``)
     - 12 of 12
     - None
   * - Derivative A1 (``eco/kosciuszko_lc_a1.json``)
     - 12 of 12
     - None

The workload figures stay at ``ctu_cycles`` 3,708 and ``copy_fetch_cycles`` 2,066 on every level. Stepping B's configuration runs A's RTL with A's bench, so its results are A's.

Sign-off's bench check on A1 (``signoff run signoff/kosciuszko_lc_a1.toml --only design,bench,coverage,mutants``) passed all 16 items, with the same figures. Its coverage and mutant checks gave the derivative's figures again: 99.579% of lines (1,418 of 1,424) and 99.582% of branches (714 of 717), with stepping C's ``err_last`` branch left out, 30 of 30 mutants and 19 of 20 control mutants caught. The survivor is mutant 92 in ``qt_walk``, as on the derivative.

Six planted faults were run on A1. The first is a patch in ``tests/cases``. The others are edits of ``apb_regs.sv`` in a scratch copy of A1's RTL, which stand in for netlist faults of the ECO and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Fault
     - Runs that fail
     - First failure of the ``regs`` run
   * - ``lc_a1_old_id.patch``: A1's ID patch sets 0x4B4D_0100 again
     - ``regs``, ``rst_apb``, ``rst_min``
     - ID reads 0x4b4d0100, expected 0x4b4d0111 (before a read of ID, reset values)
   * - Bits 0 and 4 of the read-data register set whenever ``paddr[11:2]`` is 7, outside the access gating (bare decode)
     - ``regs``
     - prdata is 0x00000011 in idle cycle 1 with paddr at 0x01C (before the first access), expected 0x00000000 held from presetn
   * - The same, only while ``psel`` is low
     - ``regs``
     - The same line
   * - The same term in the load data of every access, ahead of the write and error gating
     - ``regs``
     - write of 0xffffffff at 0x01c (read-only register, after a read of LAMBDA, reset values): pslverr 1, read data 0x00000011, expected pslverr with read data 0
   * - Bit 0 of the pending lambda loads 1 on a read of ``ID``
     - ``regs``, ``rst_apb``
     - LAMBDA reads 0x00000041 after a read of ID and 0x00000040 before, expected 0x00000040 (reset values)
   * - ``enable`` loads 1 on a read of ``ID``
     - ``regs``, ``rst_apb``, ``rst_min``
     - CTRL reads 0x00000001 after a read of ID and 0x00000000 before, expected 0x00000000 (reset values)

``lc_a1_old_id.patch`` was applied to a clean copy of the project, ``make rtl-lc-a1`` was run there and the twelve runs of A1's description were run on that copy. The other faults ran with the twelve runs on A1's bench. A build of the bench without the idle check after reset failed the two bare-decode faults later in the same run: the first at the refused write to ``ID`` after a read of ``LAMBDA`` (read data 0x00000011), the second in the first idle cycle after that read (prdata 0x00000051, expected 0x00000040 held from the read of LAMBDA). The read-only loop of the ``regs`` run already wrote 0xFFFF_FFFF to ``ID`` before these cases were added, so release 1.3's bench would probably have failed the first bare-decode fault as well (we did not run it).

Derivative speed grade
----------------------

The bench is locked for the speed grade and grows no case in this job. The speed grade runs it unchanged, with the derivative's twelve runs, on a copy whose only change is the expected ``ID``. ``make tb-lc-fast`` copies ``tb/`` to ``build/tb_lc_fast/tb`` and applies ``tests/cases/lc_fast_expected_id.patch``, which sets 0x4B4D_0120 in ``bench_pkg``. The design description ``design_lc_fast.json`` names that copy, and the copy is made again whenever the bench or the patch changes.

The speed grade's RTL change registers the Booth digits of λ when the core takes a set (plan, Derivative speed grade). Its cycles at the ports are A0's, so the bench's cases reach it as they reach A0. A wrong digit shows at the ports only where it turns a decision, so the change carries its own checks.

``rd_compare`` asserts, at every cost that it takes while the core is out of reset, that both products from the digits equal the plain products of the active λ: λ·R and λ·Rs. A failure prints ``lambda * R is N from the Booth digits, M from lambda L`` (or the same for ``Rs``), and the run fails. The assertion fires when the digit registers do not hold the recode of the active λ at a cost, for example after a take of another λ that did not reload them, or when ``booth_multiply`` gives a wrong product for the rate offered. In the ``regs`` run the core takes a second set, with λ 300 in place of 64, at the CTU 3 boundary (case ``commit``), so every cost after that take checks the reload.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Target
     - Shows
     - Bad input, which must fail
   * - ``make lc-fast-recode-proof``
     - The digit registers hold the recode of the active λ in every cycle after the first core reset, by k-induction (depth 4, z3) on ``apb_regs`` with every input free and both clocks stepping together. The reference recode is written from the digit table. Two cover goals show that a take of another λ and a core reset after a take are reached.
     - ``make lc-fast-recode-proof-bad``: ``tests/cases/lc_fast_recode_not_reloaded.patch``, the digits not reloaded at a take. The base case fails ``digits_follow_lambda``.
   * - ``make lc-fast-products``
     - Both products of stage 1 from the registered digits, for every λ with every R (2^32 pairs, which include every pair of λ and Rs). A Verilator harness wires ``apb_regs`` and ``rd_compare`` as the top does, commits each λ over APB and has the core take it.
     - ``make lc-fast-products-bad``: ``tests/cases/lc_fast_booth_sign.patch``, a negative digit inverted one bit short, which loses the sign of its partial product. A ``FAIL lambda ... rate ...`` line is expected.
   * - ``make lc-fast-recode-bench-bad``
     - The assertion above, on the whole fast RTL with the bench copy.
     - The not-reloaded patch on a copy of the RTL, with the ``regs`` run. The assertion's message is expected.

The speed grade's sign-off configuration declares the not-reloaded patch as a planted fault against the bench, with the derivative's three head-queue faults.

In the clean build of release 1.5 the twelve runs passed on the speed grade's RTL and on its netlists (sign-off bench and gatesim), the recode proof passed with both cover points reached, the product check passed all 2^32 pairs, the four planted faults failed the bench, and each bad input above was caught.

Derivative low-power grade
--------------------------

The bench stays locked for the low-power grade and grows no case in this job. The grade runs it unchanged, with the derivative's twelve runs, on a copy whose only change is the expected ``ID``. ``make tb-lc-lp`` copies ``tb/`` to ``build/tb_lc_lp/tb`` and applies ``tests/cases/lc_lp_expected_id.patch``, which sets 0x4B4D_0130 in ``bench_pkg``. The design description ``design_lc_lp.json`` names that copy, and the copy is made again whenever the bench or the patch changes.

The grade's RTL change puts clock gates on the crossbar's pin rows and on the skid register of each skid buffer (plan, Derivative low-power grade). Every transfer at the ports keeps its cycle, so the bench reaches the gated banks as it reaches A1's registers. A gate whose enable misses one of A1's load conditions shows at the ports only where that load matters, and the review found that no run exercises the merge's port hold (design review, P4). The gates are therefore proved against A1's RTL, and each gated unit has a planted fault that drops one load condition.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Target or fault
     - Shows
     - Must fail
   * - ``make lc-lp-proof``
     - ``merge_xbar`` and ``skid_buffer`` of the grade equal A1's in every register and output in every cycle from reset, with ``scan_en`` low (plan, Derivative low-power grade, Proof against A1).
     - On each of the two planted faults below.
   * - ``tests/cases/lc_lp_data_without_candidate.patch``
     - The data gate of each pin row opens on a merge write only, so a candidate write reaches its SRAM with stale data.
     - The proof and the bench.
   * - ``tests/cases/lc_lp_skid_stalled_load.patch``
     - The skid gate opens only while the output register is free, so a word accepted while the output waits is replaced by a stale one.
     - The proof and the bench.

The grade's sign-off configuration declares both gate faults against the bench, beside the derivative's three head-queue faults. In the clean build of release 1.6 sign-off caught all five: the data gate's fault in the workload run (reference beat 111) and the skid gate's in the first backpressure run (reference beat 1).

The project's own checks of the grade (``make checks-lc-lp``) take their planted faults from the grade's own files, since it replaces ``skid_buffer`` and ``merge_xbar``:

- ``make lc-lp-x-after-reset-bad``: ``tests/cases/lc_lp_reset_removed.patch``, the skid buffer's output valid register without its reset, must leave a control output unknown after reset.
- ``make lc-lp-decision-latency-bad``: ``tests/cases/lc_lp_late_first_write.patch``, a merge's first write four edges later, must exceed the decision latency of 7 edges.

The clean build of release 1.6 ran the bench on the grade's RTL and netlists: 16 of 16 bench items and 24 of 24 netlist runs passed, with ``ctu_cycles`` 3,708 and ``copy_fetch_cycles`` 2,066, A0's figures. Coverage was 99.58% of lines (1,421 of 1,427) and 99.58% of branches (712 of 715). All 30 mutants were caught, and 19 of 20 control mutants, the survivor being mutant 92, which ``make mutant-92-proof`` proves equivalent. ``make lc-lp-proof`` passed, and both of its bad inputs failed it.

Resets, APB timing and CTU starts
---------------------------------

Release 1.7 opened the bench again for the review of release 1.6 (design review, rows W1 to W5). No released design changed. The twelve lines stay as they were, and every check of release 1.6's bench stays in, at least as strict. The checks below are added inside the existing runs (Runs above) and follow the interface's sections APB timing, Windows after a release and Requests that meet.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Row
     - Check and run
     - Planted fault (stepping C's copy unless named) and the new bench's first failure
   * - W1
     - ``rst_core``: a ``COMMIT`` at once after each of the five ``rst_n`` releases is refused. ``rst_min``: the commit swept across an 80 ns ``rst_n`` and answered at each edge up to the eighth after the release, refused from edge 3 after the assertion to edge 4 after the release and taken from edge 5. Every run: ``pslverr`` of each ``COMMIT`` write against the register side's view of the core reset.
     - ``c_core_reset_unsynced.patch``, the register side's core reset from the pin, so its view leaves reset after edge 2: ``rst_min`` "APB write of 0x004 answered at pclk edge 3 after rst_n was released with pslverr 0, expected 1 (the register side sees the core in reset)". ``c_commit_window.patch``, that reset through a single flop, so the view leaves reset after edge 3: ``rst_min`` the same at pclk edge 4.
   * - W2
     - ``rst_core``: ``rst_n`` for exactly 80 ns while ``ref_ready`` holds a beat, and while spilled beats are read back, with the whole case from its start after each.
     - ``lc_spill_kept.patch`` (A0's RTL), the head queue's spill pointers cleared only when both resets are asserted: ``rst_core`` "reference beat 0 (set 0 beat 0) does not match the expected value", an old beat where the restart's first header belongs.
   * - W3
     - ``rst_apb``: ``ACTIVE_SIZE`` and ``STATUS`` read at once after ``presetn`` read 0, and the kept values from answer edge 10. The read data clears at ``presetn``.
     - ``c_snapshot_kept.patch``, the snapshot registers kept through ``presetn``: ``rst_apb`` "ACTIVE_SIZE reads 0x007800c0, expected 0x00000000 (at once after presetn alone in CTU 1, answered at pclk edge 3)".
   * - W4
     - ``enable``: ``CTRL`` cleared and an unchanged set committed at drawn offsets around CTU starts, with both stated outcomes and one generation step per commit.
     - ``c_enable_late_start.patch``, a start that still sees an enable cleared in the last four cycles: "enable cleared 1 pclk cycles from the start of CTU 9: STATUS shows the core idle at that CTU, but 13 of its sets and 0 decisions followed". ``c_generation_twice.patch``, two generation steps for a take soon after the request: "commit -1 pclk cycles from the start of CTU 7: STATUS.generation moved from 2 to 4, expected one step".
   * - W5
     - Every run: each access answered at the first edge at which the register logic is out of reset, no later and no earlier. ``rst_apb`` and ``regs`` make the accesses that start inside the window.
     - ``c_apb_reset_deeper.patch``, a third stage in the APB reset synchronizer in functional mode: ``rst_apb`` "APB read of 0x014 with its setup phase ended at pclk edge 1 after presetn was released got no answer at edge 3, expected 2 wait states".
   * - APB timing
     - Every run: ``pready``, ``pslverr`` and ``prdata`` in every cycle between and inside accesses.
     - ``c_pslverr_held.patch``, ``pslverr`` loaded only at an answer: ``regs`` "pready 0, pslverr 1, prdata 0x00000000 after pclk edge 155 after presetn was released, after the transfer edge, expected 0, 0 and 0x00000000 held".

Sign-off's configurations declare them as planted faults against the bench: the seven on stepping C's copy in stepping C's, and ``lc_spill_kept`` in A0's, since it patches A0's own top and assembler. Their results on the mended RTL are in the next section.

Two probes, which bind a module into the block and so stay out of the sign-off bench, show that the runs reach what the checks aim at:

- ``make spill-probe`` runs ``rst_core`` on the derivative's four levels with ``checks/head_queue_probe.sv`` bound into the head queue. It prints the queue at each fall of ``rst_n`` and fails unless the stall case had a beat waiting at the port and the read-back case had spilled beats waiting or being read. On A0 it printed a beat waiting at the port with 4 beats queued for the first, and 21 spilled beats waiting with 2 reads in flight and 8 beats queued for the second. Its bad input (``make spill-probe-bad``) shortens the read-back stall to nothing, and the probe must fail.
- ``make merge-hold-probe`` counts, with ``checks/merge_hold_probe.sv`` bound into the walk, the cycles in which a word or cost of the CU in progress waits on a port that a merge holds (A1-3), over the twelve lines, the seeds of review Q2 and 50 random cases of the model, on stepping C and A0. Its bad input gives the runner the bench without the monitor, which must fail.

What the new checks leave out:

- Answers at edges 6 to 9 after ``presetn``, where either snapshot is allowed, are not read.
- An access during which ``presetn`` is asserted between its answer and its transfer edge is not made. The interface does not state that case.
- The read-return stages of the head queue (review Q6) would clear during any reset of 80 ns (nine ``clk`` edges or more) even if their reset were lost, so no run can fail on that fault.
- The merge's port hold is not reached. The probe counted no held word or cost cycle in 498 runs on stepping C and A0, 351 to 426 on A1 and both grades and 31 on A, and with the hold taken out of the walk (``tests/cases/c_merge_hold_removed.patch``) all twelve runs still pass. A fault in the hold would therefore pass the bench (design review, A1-3).
- The enable run saw the stop after the CTU once on each level. Its offsets are centred about 1.5 ``pclk`` cycles early, so other draws could miss that outcome, and the run would then fail its own count.

Core reset on the register side, and STATUS around a take
---------------------------------------------------------

The register side sees ``rst_n`` through its reset synchronizer and two more ``pclk`` flip-flops. Counted from the first ``pclk`` edge after ``rst_n`` changes, this view falls after edge 2 and rises after edge 4. While it is low, a ``COMMIT`` write is refused with ``pslverr`` and changes nothing, and the snapshot registers and a pending commit clear on the ``pclk`` edge. ``presetn`` alone leaves the view as it is. The bench checks these rules in four places:

- ``apb_host`` predicts ``pslverr`` for every ``COMMIT`` write of every run (Checks in every run).
- ``rst_min`` judges each ``COMMIT`` written across an ``rst_n`` by its answer edge: the fourth sweep, three writes started in reset, and the sweep of answer edges 1 to 4 after the assertion and 1 to 8 after the release (Runs). A write answered without ``pslverr`` must be taken, unless it was answered at edge 1 or 2 after the assertion, and a refused write must leave ``COMMIT``, ``STATUS`` and the active set as the reset left them.
- ``rst_min`` reads ``ACTIVE_SIZE`` at the same edges. At 8.474 ns and at 6.734 ns alike the first snapshot of the core out of reset answers at edge 6 after the release, and earlier answers read 0. At answer edges 1 to 3 after the assertion the register may still hold a snapshot, and the runs saw both the set taken before the reset and the default size of the core in reset there.
- ``rst_core`` expects a ``COMMIT`` at once after each release, and one written in reset, to be refused. ``rst_apb`` checks the same in test mode, where the view keeps all its stages, and a ``COMMIT`` taken at once after ``presetn`` alone.

A stopped core reads ``running`` 0 and ``idle`` 1 in every ``STATUS`` read, and from the first read that shows a take's generation it shows the position of the CTU that it starts next. The ``regs`` run reads ``STATUS`` back to back around 500 takes of a stopped core and around 40 takes at the end of CTU 0 that leave CTU (1, 0) outside the new picture (Runs). A take by a core that is already stopped follows the transfer edge of its ``COMMIT`` write by a fixed number of edges, and the status handshake is tied to the ``pclk`` edges too, so it never samples the cycle right after such a take. A wrong position in that cycle therefore shows only when the end of a CTU times the take, and the second loop runs CTU 0 forty times for that reason.

Planted faults on stepping C's copy, declared in stepping C's sign-off configuration:

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Patch in ``tests/cases``
     - Fault
     - Runs that fail, and the first failure
   * - ``c_commit_in_reset.patch``
     - ``COMMIT`` writable while the view is low, so the write completes and its set is dropped
     - ``rst_core``, ``rst_apb``, ``rst_min``: "APB write of 0x004 answered at pclk edge 3 after rst_n was asserted with pslverr 0, expected 1 (the register side sees the core in reset)" (``rst_min``)
   * - ``c_idle_after_take.patch``
     - ``idle`` from the CTU boundary, which is low in the cycle after a take
     - ``regs``: "STATUS reads 0x00000200 in read 3 after a COMMIT write to a stopped core, expected 0x00000102 before the take or 0x00000202 after the take (take 1, lambda 39348)"
   * - ``c_status_position_late.patch``
     - The ``STATUS`` position from the walk's registers alone, so the cycle after a take shows the new generation with the old position
     - ``regs``: "STATUS reads 0x00010202 in read 17 after the last cost of CTU 0, expected 0x00000202 from the first read with the new generation (take 7, 16x568 at the end of CTU (0, 0), next CTU (1, 0))". Of the 40 takes, 5 show the old position at 8.474 ns (takes 7, 17, 28, 38 and 39) and 4 at 6.734 ns, in the simulator with the check turned into a count.

The faults of rows W1 and W3 to W5 above patch the mended copy. ``c_core_reset_unsynced`` and ``c_commit_window`` take the register side's core reset from the pin and through a single flop, ``c_snapshot_kept`` moves the snapshot registers out of ``presetn``'s reset, ``c_apb_reset_deeper`` adds its third stage beside the mended synchronizer, and ``c_enable_late_start`` keeps ``idle`` held through a late start. Each applies to a copy of ``build/rtl_c`` without offset or fuzz, and ``c_generation_twice`` and ``c_pslverr_held`` apply with an offset. Each of the ten was built on such a copy and run with the twelve lines:

- ``c_core_reset_unsynced`` and ``c_commit_window`` fail ``rst_apb`` and ``rst_min`` with the messages of row W1.
- ``c_snapshot_kept`` fails ``rst_apb`` with the message of row W3.
- ``c_enable_late_start`` and ``c_generation_twice`` fail ``enable`` with the messages of row W4.
- ``c_apb_reset_deeper`` fails ``rst_apb`` with the message of row W5, and ``regs``: "APB read of 0x00c with its setup phase ended at pclk edge 0 after presetn was released got no answer at edge 3, expected 3 wait states".
- ``c_pslverr_held`` fails ``rst_core``, ``rst_apb``, ``rst_min`` and ``regs`` with the message of the APB timing row.

The frozen RTL fails the new checks. Stepping C's frozen copy (``rtl/`` and ``rtl_lc/`` with ``eco/cost_ready.patch`` alone) and A0's frozen files (``design_lc.json`` without ``build/rtl_mended/``) fail the same four runs with the same messages:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - First failure on the frozen RTL of stepping C and A0
   * - ``rst_core``
     - APB write of 0x004 answered at pclk edge 29 after rst_n was asserted with pslverr 0, expected 1 (the register side sees the core in reset)
   * - ``rst_apb``
     - The same at pclk edge 17, in test mode
   * - ``rst_min``
     - The same at pclk edge 3, in the fourth sweep
   * - ``regs``
     - STATUS reads 0x00000200 in read 3 after a COMMIT write to a stopped core, expected 0x00000102 before the take or 0x00000202 after the take (take 1, lambda 39348)

The other eight runs pass on both. Each check also fails on its own when the ones before it are taken out of a scratch copy of the bench, in the simulator on stepping C's frozen copy: without the host's ``pslverr`` model, ``rst_core`` fails with "write of 0x00000001 at 0x004 (COMMIT written during rst_n): pslverr 0, read data 0x00000000, expected pslverr with read data 0" and ``rst_min`` with "COMMIT write of 1448x88, lambda 42673, answered at pclk edge 3 after rst_n was asserted, started 51.20 ns after rst_n was asserted: pslverr 0, expected 1", or without the fourth sweep, "COMMIT write of 1920x1080, lambda 300, answered at pclk edge 5 after rst_n was asserted, started during a reset of 320 ns: pslverr 0, expected 1". Without the 500 takes of a stopped core, ``regs`` fails with "STATUS reads 0x00010202 in read 17 after the last cost of CTU 0, expected 0x00000202 from the first read with the new generation (take 7, 56x312 at the end of CTU (0, 0), next CTU (1, 0))".

Results on every level's mended RTL, built with the Verilator command of ``make bench-LEVEL`` (with ``-j 4``) and run with the twelve lines at each level's own ``clk`` period:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Level
     - Runs passed
     - CPU of the twelve runs, and failures
   * - Steppings A and B (``design.json``)
     - 7 of 12
     - 1.66 s. ``backpressure`` seeds 1 to 3, ``malformed`` and ``nested`` fail with the messages of Misses of steppings A and B (``tb/pending``).
   * - Stepping C
     - 12 of 12
     - 2.42 s
   * - Derivative A0
     - 12 of 12
     - 2.72 s
   * - Derivative A1
     - 12 of 12
     - 2.52 s
   * - Speed grade (6.734 ns)
     - 12 of 12
     - 2.40 s
   * - Low-power grade
     - 12 of 12
     - 2.94 s

No run showed the mended RTL differing from the bench, so ``tb/pending`` gains no row. Sign-off was not run on this bench.

CPU time of the changed runs in Verilator on stepping C at 8.474 ns, with release 1.7's bench on the frozen RTL, where all twelve pass in 1.81 s together, and with this bench on the mended RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Release 1.7's bench, frozen RTL
     - This bench, mended RTL
   * - ``rst_core``
     - 0.121 s
     - 0.131 s
   * - ``rst_apb``
     - 0.145 s
     - 0.136 s
   * - ``rst_min``
     - 0.195 s
     - 0.245 s
   * - ``regs``
     - 0.101 s
     - 0.648 s

Every run stays far inside sign-off's 40 s. The 40 runs of CTU 0 take most of the time of ``regs``, and the figures move by up to a third with the load of the machine (``regs`` took 0.50 to 0.90 s in the builds of this bench on the six levels).

What these checks leave out:

- At answer edges 1 to 3 after an assertion of ``rst_n``, ``ACTIVE_SIZE`` may read the set from before the reset, the default size or 0, so a snapshot held one edge too long there is not caught.
- The host's model of the view holds for resets of two ``pclk`` edges or more. The bench makes no shorter reset, so the view after a short pulse is not checked.
- A take by a stopped core on a ``COMMIT`` write cannot show a wrong position, as said above, and ``c_status_position_late`` is caught only by the takes at the end of CTU 0.
- That ``presetn`` alone leaves the view is checked by one ``COMMIT`` answered at edge 3 after it, at the end of ``rst_apb``. A scratch fault that clears the view's two flip-flops with ``presetn`` fails there, in the simulator.
- The first snapshot after an ``rst_n`` release may show the core neither running nor idle, and no read checks ``running`` and ``idle`` in it.

Readings of the specification
-----------------------------

The checks rest on the interface alone. Nine readings that earlier notes listed here, among them test mode, the first ``pclk`` edges after ``presetn`` and the outcome of a CU without ``cand_last`` in stepping C, are now stated in the interface, in its sections Coding units and visit order, Malformed input, Registers, APB timing and Resets.

Running
-------

``make bench`` builds the bench with Verilator as sign-off does and runs the twelve lines on ``rtl/``, or on the files that ``BENCH_RTL`` names, such as stepping C's copy from ``make rtl-c``. It fails when a run fails or when the runs take more than 40 s of CPU time together. ``make bench-4state`` runs the same lines in the four-state simulator with the kit's cell models. Both are defined in ``tools/sim.mk``, which also names the simulator. A single run is ``make bench-NAME`` or ``make bench-4state-NAME``, with the run names of that file. ``+cases=DIR`` points the bench at another folder of cases.

``make bench-LEVEL``, with ``LEVEL`` one of ``a``, ``c``, ``lc``, ``lc_a1``, ``lc_fast`` and ``lc_lp``, copies ``tb/`` with that level's expected ``ID`` patched in, builds it on the level's RTL and runs the twelve lines at the level's own ``clk`` period: 6.734 ns for the speed grade and 8.474 ns for the others. ``BENCH_OUT`` names the folder (``build/bench`` by default). Sign-off adds the first clock's period of each level's design description to every run, so its bench and netlist checks run the speed grade at 6.734 ns too, although the twelve lines carry no period of their own.

``make bench-q2`` runs the seven extra backpressure seeds of design review Q2 (seeds 4 to 8 on case ``backpressure``, 5 and 6 on case ``workload``) on stepping C and the derivative's four levels. Sign-off's limit of twelve runs keeps them out of the design descriptions. ``make bench-q2-bad`` runs them on a copy of A0's RTL with the read-ahead fault (``tests/cases/lc_read_before_commit.patch``), and every seed must fail.
