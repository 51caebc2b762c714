Layouts of the mended RTL
=========================

Every level was laid out again from the mended RTL (``eco/core_reset_status.patch`` on a copy of
the frozen RTL), with the flow of release 1.7. Stepping B's timing ECO, stepping C's functional ECO
and A1's metal ECO ran on the new layouts of A and A0 as they did on the old ones, so none of their
scripts or patches fell out of use. Between the layouts we ran sign-off's logic, layout and timing
groups alone (``--only``, without the bench, DRC and LVS), which took 10 to 20 minutes a level.
Four causes came up, in this order, and each fix went into the next run of every level.

Outline
-------

Sized afresh at 56%, revision A's and A0's cores came out one site (0.48 um) wider. The dies were
2,717,578 and 2,408,622 um2 against the limits of 2,716,000 and 2,407,000, and the low-power grade's
frozen table failed on A0's moved outline and 285 moved pins. Synthesis of A0 gave 812 um2 more
cells than the frozen RTL (1,231,153 against 1,230,341 um2):

=============  ===========
Unit           Change, um2
=============  ===========
top            +428
``u_xbar``     +276
``u_apb``      +124
``u_walk``     -123
others         +107
=============  ===========

About 280 um2 of it are the two new flip-flops and the position selects. The rest, in the crossbar
and the top's buffers among other units whose RTL did not change, is the spread of synthesis. A0's
frozen core had room for 245 um2 more. A fix after the RTL freeze keeps the frozen outline, because
the chip places the block by it, so ``settings.tcl`` and ``settings_lc.tcl`` now give the frozen
cores to the floorplan's area gate with ``gate_outline_frozen``, and the floorplan reports the start:

.. code-block:: text

   area gate: cells 848618 um2 after scan, mouth blockages 0 um2, SRAMs 633735 um2, 0.5603 of the 1467.36 x 1803.06 um core against 0.560 (room for 847878 um2 of cells): over by 740 um2, and the frozen outline is kept
   area gate: cells 576783 um2 after scan, mouth blockages 0 um2, SRAMs 734714 um2, 0.5603 of the 1352.16 x 1731.24 um core against 0.560 (room for 576198 um2 of cells): over by 585 um2, and the frozen outline is kept

Both start over the requirements' 56%, which stays open. The speed grade grows from A0's core under
its own rule, now by 40 sites (die 2,440,614 um2 against 2,444,000), and the low-power grade keeps
A0's outline at 0.5539.

Reset pin
---------

Sign-off's ``port_buffers`` item failed on A, B and C: ``rst_n`` met logic with no buffer. First the
test-mode select of the core reset's ``pclk`` synchronizer, whose output had become data, stood on
the pin ahead of the port buffer. Scan no longer bypasses that synchronizer, and the select is gone.
Then timing repair removed the port buffer as it removes others, and slew repair left the
synchronizer's clear pin on the pin. The clock tree stage now holds the buffers of ``rst_n`` and
``presetn`` under dont_touch, and every level ends with one buffer on each reset pin.

A1's tap
--------

A1's map tapped the ID term where the estimated transition was lowest, ``u_apb._0134_``, which has
7 loads on the mended A0. The two NOR2 inputs took it to 9, and sign-off's fanout item failed against
the limit of 8. The map now skips a tap without room and took ``net6695``, the term after its
buffer, at 0.281 ns estimated against 0.75 ns.

Low-power grade's SRAM input
----------------------------

After the ECO's power recovery, ``u_copy_d2_b.u_macro/A_DIN[19]`` had 0.618 ns against the SRAM
input's 0.595 ns limit. A design-rule repair after the downsizing took it to 0.605 ns, still over,
because the routed net came out 8% over the estimate that the 5% margin held under 0.565 ns. The
grade's ECO now repairs with a 12% margin, and its final reports have no transition violator.

Result
------

The last runs of the logic, layout and timing groups passed on all seven levels (20 or 21 items
each, ``frozen`` not applicable to A and A0). Figures of the flow's own extraction:

=================  ==========  =======  ============  ===========  ===================
Level              Die, um2    Start    Setup (ns)    Hold (ns)    Overflow (router)
=================  ==========  =======  ============  ===========  ===================
A                  2,715,825   0.5603   +1.229        +0.084       932
A0                 2,406,939   0.5603   +1.302        +0.029       1,523
Speed grade        2,440,614   0.5679   +0.138        +0.062       3,268
Low-power grade    2,406,939   0.5539   +0.508        +0.032       1,336
=================  ==========  =======  ============  ===========  ===================

Hold is at the fast corner with 40 ps of uncertainty for A and 60 ps for the others. Every level
still starts detailed routing with global-route overflow, A now too, and the router ended each with
no violation. The sign-off figures are those of release 1.8's clean build (Releases, release 1.8).
