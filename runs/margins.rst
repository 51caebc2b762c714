Margins for stepping B in revision A's flow
===========================================

Stepping B tightens the transition limit to 0.75 ns and the hold uncertainty to 60 ps, and its
ECO may change at most 4% of the instances. The frozen layout had 21 pins over 0.75 ns at the
slow corner, so revision A's flow was made to leave stepping B's margins itself. Both layouts
below were built with ``make final`` from the RTL of commit ``ad3ea70`` and judged by
``signoff run --only timing`` with a configuration that took stepping B's 0.75 ns and 60 ps.

Eighteen of the 21 pins were inputs of scan-enable tree buffers, for example:

.. code-block:: text

   scan_enable_1_184/A   0.8558 ns   slow, func and shift
   scan_enable_1_168/A   0.8546 ns
   scan_enable_0_1480/A  0.8545 ns
   u_xbar._15832_/A2     0.7551 ns

The upper levels of the tree grouped their loads in chain order, so a net could run the length
of an SRAM strip: ``scan_enable_2_21`` (``sg13g2_buf_8``) drove eight buffers spread over
1,365 um, 0.48 pF, with 0.31 ns at its output and 0.85 ns at its far loads. The wire, not the
buffer, sets that slew, and repair may not touch the tree. Groups cut by equal count still
crossed the SRAM rows (0.854 ns). The stitch stage now cuts the loads of every level at the
middle of the longer side of their bounding box until each part holds eight at most, and places
each part's buffer at its centre.

The three logic pins came from the wire estimate. The platform gives Metal5 0.086 fF/um, while a
fit over 24,808 routed nets of this layout gives 0.143 fF/um at nominal (Metal2 to Metal4 agree
within about 10%). Long wires run on Metal5, so repair at global route saw about half of their
load; one SRAM read-data pin reached 67.7 fF against its 64 fF limit in a trial. The flow now
sets Metal5 to 1.45e-4 pF/um after reading the platform's values, and the routed slew then came
within 1.21 of the estimate on 99% of pins (it was up to 2.1 times).

=====================================  =========================  =========================
Figure                                 Before                     After
=====================================  =========================  =========================
Worst slew, slow (ns)                  0.856, 21 pins over 0.75   0.626, none over
Worst slew, typical, fast (ns)         0.706, 0.598               0.438, 0.357
Setup, slow, func (ns)                 +0.976                     +1.436
Hold with 60 ps, fast and slow (ns)    +0.027, +0.192             +0.083, +0.290
Scan-enable tree buffers               1,843                      2,640
Cells without fill                     51,735                     52,412
Hold buffers, share of cell area       711                        571, 0.36%
=====================================  =========================  =========================

The hold margin of 0.1 ns over the 40 ps of revision A was kept, since it already leaves more
than 60 ps. The worst slews at the typical and fast corners come from a session on sign-off's
Liberty and parasitics, because the sign-off items give only the worst pin by slack. DRC, LVS and
IR drop were not run on these two layouts; the re-frozen RTL's run in ``closure.rst`` has them.
