Design review
=============

The plan was reviewed against the requirements before design work, in three passes: ordinary operation, limits and mode changes, and budgets. A second review of the plan added the cases S1 to S4. Each finding below was shown with a concrete failing case. The last column names the test or run that covers it (bench runs are ``+test=NAME`` of ``tb/kosciuszko_tb.sv``).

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
   * - A1
     - Later change, not yet reviewed by reviewers outside it: start and end states in registers instead of the copies. Case checked while it was designed: a first child's set is fetched during its parent's candidate words, which overwrite the parent depth's end-state register, so the start state needs a register of its own that only a decided chain loads.
     - Medium
     - Separate start-state register, loaded once a chain is decided (plan, End states).
     - ``nested``, ``workload``, ``rst_core``
