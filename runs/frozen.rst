Sign-off of the frozen RTL
==========================

The RTL with the start- and end-state registers and one set buffer (commit ``c439479``) went
through the whole flow with ``make final`` in about 90 s, and through the whole sign-off run with
``--record`` in 33 minutes, most of it in the extra DRC rules. The run ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1187 s
   FAIL  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL kosciuszko (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The failed item is ``goals:bench_copy_fetch_cycles``, 1,958 against 1,600 (``throughput.rst``).
It now stands in ``signoff/pending``. The run was made from a second work tree of the same commit,
so it found no locked files beside it and judged lock not applicable; ``make ci`` runs lock in the
normal checkout. Two earlier attempts on the way were stopped: the first because the sign-off
reader took the clock-gated end-state array for a memory it could not map (fixed in the RTL by
separate registers), the second because the IR feed points still came from a wider outline.

===================================  ======================  =====================
Figure                               Previous RTL (buf_4)    Frozen RTL
===================================  ======================  =====================
Synthesized cells, registers         37,245, 16,305          36,270, 12,881
Setup, slow corner, func (ns)        +1.289                  +0.976
Hold, fast corner (ns)               +0.089                  +0.047
Clock latency, skew (ns)             1.97, 0.38              1.98, 0.23
Port-register skew (ns)              0.18                    0.08
Cell area (mm2), utilization         1.396, 61.2%            1.180, 61.1%
Core (um)                            1821.12 x 1821.96       1646.40 x 1803.06
Static drop, power                   0.085%, 35.1 mW         0.066%, 38.0 mW
Router and DRC markers               0, 0                    0, 0
===================================  ======================  =====================

The worst slew, 0.856 ns at a scan-enable buffer input, is under the 1.0 ns limit but over stepping
B's 0.75 ns. The stepping B trial was not repeated on this layout, and the density rules of the
DRC deck were not run.
