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

Start states read from the copies
---------------------------------

The end-state registers kept the contexts and coder state out of the copies, against the
specification's Function section, and cost 2,880 flops (``design_review.rst``, A1-1). They were
removed: every candidate writes its words 40 to 48 into its copy again (an 8x8 CU that closes
nothing into a depth-3 copy), merges leave the top's end state in the parent's split copy, and
each set's start state is read from the copy that holds it into a 576-bit start-state register.
The workload run (``+test=workload``, neighbours answering at once) was repeated after each step
on a private build of the bench; the trace of the same run gave the mean cycles from a cost to the
next set's last beat.

=================================================  =========  ===========  ======  =======  =======
Step                                               ctu        copy_fetch   direct  top 2    top 1
=================================================  =========  ===========  ======  =======  =======
End-state registers (frozen RTL, ``c439479``)      3,600      1,958        22.5    43.6     71.3
Contexts last in the set, header waits for reads   4,269      2,627        30.5    \-       \-
Coder state read with the cost, walker not held    4,058      2,416        26.5    55.6     79.6
Merge end state from the register, after fetches   3,962      2,320        26.5    49.4     73.3
Context beats sent from the register, first        3,700      2,058        23.5    45.7     69.3
Chain loads one cycle after the decision            3,708      2,066        23.5    46.0     69.6
=================================================  =========  ===========  ======  =======  =======

The first attempt put the four context beats at the end of the set, so that the nine state reads
could overlap the neighbour reads, which use other copies. The set buffer is a shift register
written in stream order, so the context beats still took four commit cycles after the last
neighbour beat, and every merge moved nine more words through the copy that the next set reads.
Writing the merge's end-state words from the start-state register, in cycles without a fetch read
of that copy, recovered the merges. Reusing the saved corner word for the chroma and mode corners
saved three reads on a quarter of the 8x8 sets but no cycle, because each corner still takes a
slot of the walker, so it was dropped.

The last step keeps the interface's beat order (contexts after the header) and takes the context
beats out of the set buffer. The stream sends them from the start-state register, which no load
changes until the set has left, while the neighbour beats queue in the buffer; the stream then
reads the queued beats at one of the buffer's first eight beats. The idle commit cycles of the
neighbour reads now hide the context beats. The last row starts the reads that follow a chain one
cycle after its decision, which keeps the compare out of the SRAM port selects, for 8 cycles.
Both figures meet their limits: ``ctu_cycles`` 3,708 of 3,850 and ``copy_fetch_cycles`` 2,066 of
2,200, the specification's figure for one set in flight. The same run at ``REF_SETS`` = 2 and 3
printed the same two figures.
