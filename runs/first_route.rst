First routed layouts
====================

These runs took the placed design through the clock tree, routing and the final views for the
first time, and ended with a whole sign-off run. Each stage after placement takes under twenty
seconds, so every fix below was tried on the whole flow.

Channels
--------

Global routing stopped with 980 nets that had to leave the channel of the d1 pair through its
west mouth, where the horizontal layers offer 354 tracks. The placer had filled the channel with
crossbar and set-buffer logic (3,364 cells in it), and with each of the 139 ties of an SRAM's
unused test inputs outside it.

We limited the placement density to 30% in each channel and to 35% in the band under the column,
which is a dead end for wires since the SRAMs block the vertical layers. The legalizer treats a
limited blockage as a full one, however, so it emptied the channels, and 584 nets then had to
reach the pins from outside (386 tracks). The limits now hold for global placement only and are
removed before legalization. The channels then keep their pin-row registers and ties, and global
routing ends with no edge short of free tracks.

Nets left unrouted
------------------

The first sign-off run failed parasitics on 2,338 nets. The router leaves a net under
``set_dont_touch`` unrouted, and the scan enable tree and the SRAM clock branch were held that
way. The routing stages now hold the cells of both trees alone. A second run found 5,145 nets
with partial parasitics: a net that bore the name of its buffer could not be told apart from the
buffer's pins in the parasitics file. Nets made by the flow now take their own names.

Constant nets
-------------

Sign-off found slews up to 1.92 ns at the clears of registers without reset. All 15,242 such pins
hung from one tie cell through a tree of 2,713 buffers and inverters that placement repair had
built, and the timer of the flow gives a constant net no slew, so no repair ever sized it. The
clock tree stage now removes such trees and gives each group of up to eight loads within a 30 um
square its own tie (3,156 ties). Ports also got their own buffers, since 205 of them met logic
directly.

SRAM clock branch
-----------------

The first branch placed each leaf buffer beside its SRAM clock pins, so the hub drove 0.67 pF of
wire into five channels. After routing, the SRAM clocks spread over 0.32 ns and the offset to the
register mean fell to 0.70 ns at the slow corner. With the leaves at the channel mouths the hub
wire runs along the column only.

==========================================  ===============  =====================
Slow corner, routed and extracted           Leaves at pins   Leaves at the mouths
==========================================  ===============  =====================
SRAM clock arrival (ns)                     0.79 to 1.12     0.76 to 0.79
Register clock arrival (ns)                 1.70 to 1.99     1.92 to 2.19
Offset, register mean to latest SRAM (ns)   0.70             1.25
SRAM DIN and BM hold with 60 ps (ns)        +0.33            +0.42
Same at the fast corner (ns)                +0.10            +0.20
==========================================  ===============  =====================

Sign-off
--------

The whole run on the layout with the SRAM leaves at the channel mouths took 38 minutes, most of
it in the extra DRC rules, and failed only on items that the layout does not decide:

- goals: the workload measured 4,501 cycles for the longest CTU (at most 3,850) and 2,859 copy
  and fetch cycles (at most 1,600). Both come from the RTL.
- record: ``runs/signoff.csv`` has no row yet. A run with ``--record`` writes it.

A trial of stepping B's limits (60 ps of hold uncertainty, 0.75 ns of transition) on that layout
found no hold miss, and nine scan-enable pins over 0.75 ns (up to 0.85 ns) behind two leaf buffers
of the tree, which repair may not touch. The leaves are now ``sg13g2_buf_4``. The trial on the
next layout found four pins left (up to 0.86 ns), the inputs of level-2 buffers of the same tree,
whose nets run far because its upper levels group loads in chain order.

The whole run on that next layout passed every layout and timing check again. Its rtl check
failed on 13,722 registers because the RTL was changed during the run, which the first run,
on unchanged RTL, had passed.

==================================  ===============  ===============
Sign-off figure                     Leaves buf_2     Leaves buf_4
==================================  ===============  ===============
Setup, slow corner (ns)             +1.19            +1.29
Hold, fast corner, both modes (ns)  +0.041           +0.089
Clock latency and skew (ns)         2.16, 0.27       1.97, 0.38
Clock slew at typical (ps)          68               67
Cell area (mm2), utilization        1.381, 60.7%     1.396, 61.2%
Static drop                         0.08%            0.08%
Router and DRC markers              0, 0             0, 0
Stepping B trial                    9 slew pins      4 slew pins
==================================  ===============  ===============

The drop rests on the assumed 200 um pitch of the chip's TopMetal2 straps. The density rules of
the DRC deck were not run.
