Sizing and the number of set buffers
====================================

The first synthesis of the whole RTL was repeated with ``REF_SETS`` at 1, 2 and 3 on the same
sources, slow library, 8.474 ns (synthesis log lines ``cells``, ``registers``, ``worst slack``):

=========  ======  =========  ============  ==========================
REF_SETS   Cells   Registers  Area (um2)    Worst slack, ideal (ns)
=========  ======  =========  ============  ==========================
1          29,681  9,998      1,297,196     -1.37
2          36,850  16,274     1,614,621     -1.48
3          43,484  22,553     1,925,952     -1.45
=========  ======  =========  ============  ==========================

The worst slack is the synthesis estimate with ideal wires by fan-out, before any repair. The
same sources placed with a positive worst slack (+0.89 ns at the slow corner, ideal clocks), so
these figures did not decide anything. Scan adds about 2,300 enable buffers, so one set buffer
comes nearest 32,000 cells after scan.

The bench at ``REF_SETS = 1`` passed all twelve runs and printed the same workload figures as at
2 (``ctu_cycles 4501``, ``copy_fetch_cycles 2859`` before the end-state registers, ``3600`` and
``1958`` after). A set streams while it is written, and the only sets fetched ahead are those of
first children, which wait for no buffer, so a second buffer gained nothing.

The end-state registers then added 2,880 flops. With one clock gate for each 64-bit state word
instead of a hold multiplexer, synthesis at ``REF_SETS = 1`` gave 36,286 cells and 12,881
registers, with ``merge_xbar`` at 14,315 cells, ``ref_assembler`` at 10,863 and ``rd_compare`` at
5,137. Without the gates ``merge_xbar`` alone had 20,903 cells (at ``REF_SETS = 2``).

The contexts then went back into the copies and the end-state registers were removed (plan, Start
states). Synthesis of that RTL at ``REF_SETS = 1`` gave 32,680 cells and 10,097 registers, worst
slack -1.39 ns by the same ideal estimate, with ``merge_xbar`` at 10,907 cells and
``ref_assembler`` at 9,605; the set buffer is four beats shorter, because the stream sends the
context beats from the start-state register. The bench at ``REF_SETS`` = 2 and 3 printed the same
workload figures as at 1 (``ctu_cycles 3708``, ``copy_fetch_cycles 2066``).

=========  ======  =========  ============  ==========================
REF_SETS   Cells   Registers  Area (um2)    Worst slack, ideal (ns)
=========  ======  =========  ============  ==========================
1          32,680  10,097     1,334,497     -1.39
2          40,021  15,868     1,633,962     -1.34
3          47,181  21,642     1,931,753     -1.38
=========  ======  =========  ============  ==========================
