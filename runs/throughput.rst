Workload throughput
===================

The first complete RTL passed every bench run but missed both throughput goals of the workload
run (``+test=workload``, neighbours answering at once):

.. code-block:: text

   FIGURE ctu_cycles 4501
   FIGURE copy_fetch_cycles 2859

A trace of the workload, measured from each cost transfer to the last beat of the next set, showed
where a dependent 8x8 CU spent its cycles. Of about 27 cycles from fetch request to a complete
set, nine went to reading the start state (contexts and coder state) from the split copy of an
ancestor, and every merge moved the same nine words upward before the fetch could start.

Fix: contexts and coder state no longer pass through the copies. ``merge_xbar`` keeps the latest
candidate's end state for each depth in registers and loads a start-state register as soon as a
closing chain is decided (plan, End states). Four further cuts followed: the fetch of the next set
starts when the chain is decided rather than when the merge ends, and reads the copy that the merge
writes below the merge's lowest pending word; the assembler writes the header and context beats
from the register while its first reads are under way; availability is computed from the request
in the cycle it is accepted; candidate words 40 and above are no longer written to the copies.

===========================================  ==========  ===============  =====
Workload figure                              First RTL   End states only  Final
===========================================  ==========  ===============  =====
``ctu_cycles`` (limit 3,850)                 4,501       3,977            3,600
``copy_fetch_cycles`` (limit 1,600)          2,859       2,335            1,958
===========================================  ==========  ===============  =====

Per kind of CU (trace, cycles from the cost to the next set's last beat):

=========================================  ===============  =====
Transition                                 End states only  Final
=========================================  ===============  =====
8x8 closed straight into its parent        26.5             22.5
depth-2 merge, then a 16x16 set            50.7             43.6
depth-1 merge, then a 32x32 set            78.5             71.3
CTU write-back, then the next CTU          about 123        about 119
=========================================  ===============  =====

``copy_fetch_cycles`` is still 358 cycles over its limit and stays in ``signoff/pending``. What
remains for a direct 8x8 close is about 14 read slots for 9 data beats, and for a depth-2 merge the
single port of the copy that the merge writes, shared by its writes and the next set's reads.
Reusing the corner reads of word 49 and word 496 for chroma and mode corners would save about 44
cycles a CTU, and requesting the next set as an 8x8 cost passes the pins about 44 more, at the cost
of a long path from ``cost_valid``. Neither closes the gap alone.

The registers cost 2,880 flops. With a clock gate on each 64-bit state word instead of a hold
multiplexer, synthesis gave 36,286 cells at ``REF_SETS = 1`` (``sizing.rst``).
