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
     - 32-bit words: width, height, lambda, number of CTUs, the CTU index (counted from the first CTU of the run) from which a second configuration applies or ``ffffffff``, its width, height and lambda, then the numbers of sets, beats and engine entries, and flags (bit 0 malformed input, bit 1 ``err_depth`` expected, bit 2 ``err_last`` expected)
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
   * - ``nested``
     - Every node of depth 0 to 2
   * - ``backpressure``
     - The 64x64 and 16x16 nodes
   * - ``commit``
     - The 64x64 nodes

The engines answer set ``k`` with the entries of CU ``k``: its candidate words on ``cand_valid`` and its cost on ``cost_valid``. The two channels are separate sources, each in visit order. By default a CU's words wait for the cost of the CU before, and its cost waits for its last word, so only one channel is valid at a time. Each channel offers its next entry in the cycle after its previous transfer, unless a test asks for pauses or holds the engines before a given entry. A core reset restarts the expected streams from the first set, because the core restarts at CTU (0, 0).

Two options let the channels overlap:

- With ``words_ahead`` the candidate channel goes on to the next CU's words once the last word has been transferred, while the cost still waits. A CU without ``cand_last`` never lets the next CU's words ahead, because the block could not tell where it ends.
- With ``overlap_percent`` each CU draws how its cost is offered against its last word: after it (the default), before it (while an earlier word of the CU waits), beside it (in the cycle that the last word is first offered) or while it waits. The draw comes from its own seeded sequence, so the pauses and ready stalls of a seed stay as they were.

A cost is offered ahead of its last word only while words of its CU stand on the port without a break, from the cycle before the cost rises until the last word is transferred, and the pause before a word is dropped for that time. A block whose readies are registered can then tell such a CU from one without ``cand_last``, whose cost it takes once no word of the CU waits (plan, Decisions and merges). A CU without ``cand_last`` offers its cost only after all its words.

Checks in every run
-------------------

- Every reference beat and every decision word equals the case data. A mismatch prints the beat or word index, the set, its section and CU, and the expected and received values. Unknown bits count as a mismatch.
- A valid holds its data until the transfer (``ref_valid``, ``dec_valid``).
- No candidate word or cost is accepted for a CU before its set has arrived in full.
- No cost is accepted before the last word of its CU (one with ``cand_last``), and no word before the cost of the CU before. Transfers on the same edge count as in order.
- A set is offered before the previous CU's cost only when its CU is that CU's first child.
- A decision word is offered only after the last cost of its CTU, and no beat or word is offered beyond the case.
- While ``rst_n`` is low, ``cand_ready``, ``cost_ready``, ``ref_valid`` and ``dec_valid`` are low. While ``presetn`` is low, and at the first two ``pclk`` edges after its release, ``pready`` is low. In test mode only the first condition holds.
- An APB access has no wait state outside reset, and a refused access returns ``pslverr`` with read data 0.
- After the last CTU the core stops, ``STATUS`` shows it idle at the next CTU with the expected generation and error flags, and no further set leaves.
- A watchdog fails the run after 30,000 ``clk`` cycles without any transfer on any port, or after 6 ms of simulated time.

At its end every run prints how many costs were offered before, beside and while their last word waited, the cycles with both west channels valid, and the cycles in which a cost stood beside its CU's waiting last word with ``cand_ready`` low, with each such CU and the number of nodes that its cost closes.

From a random start a synchronized reset can already be low and so make no edge, and the registers behind it clear only at the first clock edge. The port checks therefore start two edges of each clock into the first reset. Every later reset is checked from its first edge.

To end a run the engines hold the first CU of the last CTU until ``STATUS`` shows that the core has seen ``enable`` cleared, because a CTU at the picture corner can be shorter than that crossing. The workload leaves this hold out and clears ``enable`` when the last CTU's first set arrives.

Runs
----

Each run is one line of plusargs. The sign-off configuration and ``tools/sim.mk`` list the same twelve. ``+period_ns`` sets the ``clk`` period (8.474 ns), ``pclk`` runs at 20 ns with a phase that follows ``+seed``.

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
     - Random pauses before every ``cand_valid`` and ``cost_valid``, random stalls of ``ref_ready`` and ``dec_ready`` (some long), first candidate word offered before its set. Even seeds raise a ready only after its valid. ``dec_ready`` is held low from the start until CTU 1 has closed. Half of the CUs offer their cost ahead of their last word (before, beside or while it waits, in equal shares), and the next CU's words go ahead of a waiting cost.
     - Decision 0 stays offered, and no set of CTU 2 leaves while it waits. No cost is taken before its last word.
     - Handshake rules; Requests that meet (ready low, early valid, ``cost_valid`` early); one decision word waiting; A2-2
   * - ``+test=rst_core +case=defaults``
     - ``rst_n`` alone during a set of CTU 1 with decision 0 held back, then during the candidate words of a CU with a commit pending. A candidate word is offered from the first cycle after release.
     - ``STATUS`` and ``ACTIVE_*`` read 0 in reset, a commit pending or written in reset is cancelled, the pending registers keep their values, the core restarts at CTU (0, 0) with the defaults, and the whole case passes from its start.
     - Resets (``rst_n`` alone, first cycle after release)
   * - ``+test=rst_apb +case=workload``
     - First in test mode (``test_mode`` 1, ``scan_en`` 0) before the case: ``presetn`` with an access waiting, ``presetn`` with an access in the first cycle after release, ``rst_n``, and a commit. Then in functional mode, ``presetn`` alone in CTU 1, then with a commit pending in CTU 3 while the engines hold the CTU. APB access in the first cycle after release.
     - In test mode: ``pready`` low during ``presetn``, the access right after release without wait state, registers and ``STATUS`` at their reset values, and the commit taken. Then registers at reset values, ``COMMIT`` reads 0, the core finishes its CTU and waits, keeps its configuration, position and generation, and resumes when enabled.
     - Resets (``presetn`` alone); test mode; R9
   * - ``+test=rst_min +case=defaults +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - Both resets for exactly 80 ns from a random start. Then ``rst_n``, ``presetn`` and both for exactly 80 ns, each swept from 0.1 ns to 260 ns after the edge that completes a commit, in steps of 2.9 ns, which places the assertion in every cycle of the commit handshake and of a status snapshot transfer. CTU 0 runs after each sweep, the whole case at the end.
     - After each reset: ``COMMIT`` reads 0, ``ACTIVE_*`` and the generation hold the old or the new set whole (the defaults after ``rst_n``), and a new commit is taken.
     - Resets (minimum length); R9
   * - ``+test=regs +case=commit``
     - Every register, aliases of ``paddr[1:0]``, unlisted addresses, writes to read-only registers, sizes out of range, ``COMMIT[1]`` alone, 257 commits. Then the case, with the second configuration committed while the engines hold CTU 2.
     - Reset values, ``pslverr`` with read data 0 and no change, bits [2:0] and [18:16] of ``PIC_SIZE`` read as zero, generation modulo 256, a second commit while pending ignored, pending writes kept out of the held set, the set taken at the CTU 3 boundary.
     - Registers; Configuration commit; R8
   * - ``+test=edges +case=edges_a,edges_b``
     - Two cases behind a core reset, each with a second picture size committed before its CTU (0, 0), including 8x8 pictures.
     - Beats and decisions at picture edges and with unavailable neighbours.
     - Coding units and visit order; Availability; R4, S2, S3
   * - ``+test=malformed +case=malformed``
     - A cost with a wrong depth tag and a CU without ``cand_last``. The engines hold before each malformed cost. Words and costs offered while the core is stopped.
     - The flag is clear before the cost and set after it, traffic continues and matches, ``COMMIT[1]`` alone leaves the flags, with ``COMMIT[0]`` it clears them. Stray words are not accepted.
     - Malformed input
   * - ``+test=nested +case=nested,merge_hold,cost_beside_last``
     - Nested splits, inner corners and CTU corners, with margins under 32. Then, behind a core reset, ``merge_hold`` at 88x120: 16x16 nodes won by split (and one kept whole), each followed by a 16x16 node that crosses the picture edge, so the first 8x8 child's set and words follow the merge's cost with nothing between. In CTU (1, 1) the 8x8 CU at (16, 48) is the only inside child of its 16x16 node and closes three nodes. Engines answer at once and send border words from the highest address down. Then, behind another core reset, ``cost_beside_last``: the same CTUs and costs, with a flag in its ``cfg.hex`` (bit 3) that has every cost offered in the cycle that its CU's last word is first offered.
     - Beats and decisions. The later sets show the merged borders and start states, which a candidate write into the copy under merge would change. The run fails unless a CU that closes nodes has its cost offered beside its last word. It prints the cycles in which such a cost stood beside a last word with ``cand_ready`` low, and says so when there were none.
     - R1, R2, R3, S1; candidate writes beside merges; A1-3, A2-2
   * - ``+test=enable +case=workload``
     - ``enable`` cleared with the engines holding CTU 1, cleared and set again within CTU 2, and cleared while decision 4 waits for ``dec_ready``.
     - ``STATUS`` running and idle, the CTU finishes and its decision is sent, no set of the next CTU leaves, and the core resumes at the next CTU.
     - Enable

Planted fault
-------------

The sign-off configuration plants ``tests/cases/cost_before_last.patch`` in a copy of the project and requires the bench to fail. The patch raises ``cost_ready`` whenever a set has left and the cost buffer is empty, whatever the candidate words do, so a cost offered ahead of its last word is accepted before that word. Release 1.0's RTL already accepts such a cost, so its bench fails without the patch and the fault cannot turn a passing run into a failing one there. On a copy with the port fix below, where all twelve runs pass, sign-off's fault check passes: the patch makes the four runs listed below fail again.

Misses on release 1.0
---------------------

Four runs fail on release 1.0's RTL and stand as listed misses. The RTL is not changed in this release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Failure
   * - ``backpressure`` seed 1
     - The cost of CU 12 (CTU (0, 0), depth 2 at (0, 16)) was accepted while its last candidate word had not been transferred.
   * - ``backpressure`` seeds 2 and 3
     - The same for CU 15 (CTU (0, 0), depth 3 at (0, 24)).
   * - ``nested`` (case ``cost_beside_last``)
     - The assertion in ``merge_xbar``: a merge wrote its first word 8 edges after the cost, against the limit of 7, for a cost accepted on the same edge as its CU's last word.

Both come from the port readies in ``qt_walk``. ``cost_ready`` is registered from the sets in flight and the room in the cost buffer alone, so it stays high through the candidate phase. A cost offered while its last word waits is accepted first, the port's CU parity flips, and the words still to come are taken as words of the next CU, so the CU ends without them and ``err_last`` is set. In a trace of release 1.0 with this check turned into a note, seeds 2 and 3 then sent set 16 with a header whose coder state (lane 1) predates CU 15's last words, which is the failing case of A2-2, and seed 1 stopped on the watchdog. In all three the cost had been offered before the last word. A cost accepted on the same edge as its last word sits in the cost buffer while the walk takes the word, so the walk takes the cost one edge later than the port did.

The fix we propose keeps ``cost_ready`` low after a cycle in which a word stood on the port, until that CU's ``cand_last`` has been transferred:
``cost_ready_q <= sets_ahead_next != 2'd0 && cost_room && (port_done_next || !cand_valid);``
A CU without ``cand_last`` still has its cost accepted once no word is offered. On a copy of this release with that line, sign-off's design, bench, coverage, mutant and fault checks all passed (``signoff run --only design,bench,coverage,mutants,faults``): all twelve runs pass with unchanged workload figures, 30 of 30 and 20 of 20 mutants are caught, 99.364% of lines and 99.296% of branches are covered, and the planted fault fails the bench. A cost that rises beside its last word after a pause would still transfer on the same edge as the word and take 8 edges, so the walk must then also take a cost in the cycle that it takes that CU's last word. The bench does not draw that case, as said above. That needs more than the ready. In ``merge_xbar`` the start cycle of a merge marks every port busy (``copy_busy``), and ``qt_walk`` takes a word only through a free port, so a cost taken in the cycle of its last word would run from the merge's start back to the word's own take in the same cycle. The fix must therefore let the last word's write through in a merge's first cycle, or let the merge start one edge earlier, from the cost buffer's input. With either, the interface's malformed-input row, which says that ``cost_ready`` is high during the candidate phase, must also say that it is low after a cycle in which a word of the CU stood on the port. This was read from the RTL, not tried.

No run offers a closing CU's cost beside its last word while ``cand_ready`` is low, on either RTL: ``cost_beside_last`` prints 0 such cycles. Once a CU's set has arrived, ``cand_ready`` falls only where a merge holds the copy that takes the word, and every CU whose words could meet such a hold has its set fetched after that merge has settled (A1-3). Costs beside their last words, with 60% ``ref_ready`` and 80% ``dec_ready`` stalls, met ``cand_ready`` low at a last word in no run.

Readings of the specification
-----------------------------

Some checks rest on a reading that the specification implies rather than states:

- A core that is out of reset and disabled before its first CTU is stopped at a CTU boundary, so ``STATUS.idle`` reads 1.
- ``STATUS.generation`` belongs to the core, so ``presetn`` alone does not clear it.
- ``pready`` is checked low at the first two ``pclk`` edges after ``presetn`` rises. The block may raise it from the third.
- A set is offered when ``ref_valid`` rises for its first beat, and the ordering rule for sets is judged there.
- With ``test_mode`` at 1 and ``scan_en`` at 0 the block works as in functional mode, except that both resets bypass their synchronizers. The register logic therefore leaves reset as ``presetn`` rises, and an access that starts in that cycle has no wait state.
- A cost offered while its CU's last word has not been transferred must wait for that word, because the specification lists an early ``cost_valid`` as delay only and the plan takes a cost only after its CU's last word. The specification's malformed-input table says that ``cost_ready`` is high during the candidate phase. We read that row as applying to a CU that sends no ``cand_last``, since a cost taken ahead of a waiting last word would end the candidate phase without it and set ``err_last``, which is not delay only.
- A cost and its CU's last word transferred on the same edge are in order, and so are a cost and the next CU's first word.

Running
-------

``make bench`` builds the bench with Verilator as sign-off does and runs the twelve lines. It fails when a run fails or when the runs take more than 40 s of CPU time together. ``make bench-4state`` runs the same lines in the four-state simulator with the kit's cell models. Both are defined in ``tools/sim.mk``, which also names the simulator. A single run is ``make bench-NAME`` or ``make bench-4state-NAME``, with the run names of that file. ``+cases=DIR`` points the bench at another folder of cases.
