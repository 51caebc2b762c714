Release 1.6
===========

Release 1.6 is commit ``5ac7147``; the commits after it on main change documents, the sign-off
record, into which they copy that build's figures, and the order of ``make ci``. It adds the
derivative's low-power grade (``kosciuszko_lc_lp``): A1's function at 118 MHz with 34 clock gates,
reading ``ID`` 0x4B4D_0130, laid out anew from synthesis on A0's outline and pins, so that it drops
into A0's place in the chip (plan, Derivative low-power grade; `Low-power grade layout
<../../runs/lc_lp_layout.rst>`__). Steppings A, B and C, A0, A1 and the speed grade stay as
released. All figures in these notes come from one clean build: a fresh clone next to the locked
limits, an empty build folder and ``make signoff SIGNOFF_FLAGS=--record`` on ``5ac7147``, which
rebuilt every level from synthesis or from its ECO, ran the whole sign-off on all seven levels and
the project's checks, and then ``make handoff`` and the hand-off checks in the same folder.

- **The low-power grade is signed off.** Its run ended ``SIGNOFF PASS kosciuszko_lc_lp: 31 passed; not applicable: rebuilt, levels, record``, and ``signoff run --release`` then passed on it: ``SIGNOFF PASS kosciuszko_lc_lp: 32 passed; not applicable: rebuilt, levels``, the record check comparing with the figures that the same build wrote into ``runs/signoff.csv``, now committed. Its [frozen] table found 0 changes to A0's ports, pins, pin order and outline. Of the project's checks on it (``make checks-lc-lp``), all passed but the outline check, which holds the starting utilization to 56% +/- 1% and reads 54.8% (Still open). One rule of the job was not met: detailed routing started with global-route overflow (below, and Still open).
- **The speed grade, A1, A0 and stepping C stay signed off**: ``SIGNOFF PASS kosciuszko_lc_fast: 31 passed``, ``SIGNOFF PASS kosciuszko_lc_a1: 31 passed``, ``SIGNOFF PASS kosciuszko_lc: 30 passed`` and ``SIGNOFF PASS kosciuszko_c: 31 passed``, with every project check passed on each.
- **Steppings A and B are not signed off**, as before: ``SIGNOFF OPEN kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim, faults`` and ``SIGNOFF OPEN kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim``, their west-port erratum, listed in ``tb/pending``.
- Nothing released changed: ``make same-design`` holds A, B, C, A0, A1 and now the speed grade to the digests of their releases (the speed grade's routed netlist, DEF and GDS from the clean build of release 1.5, ``runs/release_1.5.sha256``), and its bad input now alters the routed DEF of each of the six levels, each caught.
- After ``make handoff``, ``make view-compare`` held all 42 timing views (seven levels, three corners, two modes) to the block's own port timing within 10 ps. ``sdc-pessimism``, ``mode-pin-arrivals``, ``view-diff-c``, ``view-diff-lc``, ``view-diff-lc-a1``, ``view-diff-lc-fast``, ``view-diff-lc-lp`` (A0's outline exactly, every pin on its side and in its order, pin places and layers equal to A0's, the largest arc change 1,140 ps at ``ref_ready``'s setup), ``handoff-c-same``, ``lc-mouth-overflow``, ``lc-lp-mouth-overflow``, ``lc-lp-clock-channels``, ``mask-list``, ``lc-fast-a0-timing``, ``lc-fast-recode-proof``, ``lc-fast-products``, ``same-design`` and ``lc-lp-power-record`` passed, and every bad input was caught (``checks-bad``, ``checks-b-bad``, ``checks-c-bad``, ``checks-lc-fast-bad``, ``checks-lc-lp-bad`` (with the area gate, the floorplan stage stopped on a miss, the clock channels on A0's global route, reset and latency faults in the grade's own files), ``view-compare-bad``, ``view-diff-c-bad``, ``same-design-bad``, ``power-lc-bad``, ``power-lc-fast-bad``, ``mask-list-bad``, ``mask-list-ci``, ``lc-mouth-overflow-bad``, ``check-bad``, ``lc-check-bad``, ``mutant-92-proof-bad``, ``mutant-92-proof-lc-bad``, ``lef-compare-bad``, ``lc-fast-a0-timing-bad``, ``sdc-pessimism-fast-bad``, ``lc-fast-area-gate-bad``, ``lc-fast-recode-proof-bad``, ``lc-fast-products-bad``, ``lc-fast-recode-bench-bad``, ``lc-lp-drop-in-bad``, ``lc-lp-proof-bad``, ``lc-lp-bench-bad``, ``lc-lp-power-record-bad``).
- CI (``.ci/run`` on a fresh clone of main at ``c2130eb``, empty home, nothing else running) passed in 14 min 0 s with the low-power grade's lock, design, bench, mutant and coverage checks, its flow to detailed placement with sign-off's early check, its area gate, floorplan and stage-stop checks with their bad inputs, and its proof with its bad inputs on the proof and on the bench, in three groups side by side. With two groups, the same checks had taken 20 min 7 s on a clone of ``d37d6bf`` while the release build's hand-off ran beside it.

A0's 28.66 mW breaks down as 16.26 mW at the registers' clock pins, 7.66 mW in the clock tree and
its wires, 3.33 mW of logic, 1.46 mW in the SRAMs and 0.07 mW in the hold buffers (`Derivative A0
power by group <../../runs/lc_lp_power.rst>`__). The crossbar's pin rows and the skid registers
are clocked in every cycle and load in 0.03% to 41% of them, and the speed grade's tree is 10.2 pJ
a cycle below A0's because its leaves are all drive 2, where A0's builder chose drive 4 or 8 for
208 of 1,566. The grade changes A0 in these ways, each from that record:

- 34 clock gates, one on each memory's data with byte enables, address and read data in the
  crossbar, and one on the skid register of each of the four skid buffers, each on its bank's own
  load condition with ``scan_en`` as test enable (1,717 flops). No SRAM clock pin is gated. A miter
  of each gated unit against A1's, proved by k-induction, holds every register and output equal
  (``make lc-lp-proof``), and two planted faults, each dropping a load condition, fail the proof
  and the bench.
- The hold multiplexers that the gates replace free 27,532 um2 of cells after scan, so the area
  gate passes on A0's core at 0.5518, with the blockages west of the d0 to d2 mouths counted. A
  miss would stop the floorplan stage, and the outline never grows.
- Drive-2 clock leaves, and a feed buffer at the west mouth of a channel wherever a tree net would
  join two channels. The channels are held to 10% placement density.
- Hold is repaired to the 60 ps limit before routing. The ECO stage adds the margin on the
  extracted layout, then takes out each hold buffer whose removal keeps hold at the margin (174 of
  377; the resizer refuses to remove the other 203) and downsizes 2,010 cells on paths with more
  than 0.5 ns of setup.

.. figure:: ../layout_lc_lp.png

   Low-power grade: A0's arrangement and outline

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Low-power grade
     - A0
     - Source
   * - Core clock
     - 8.474 ns (118 MHz)
     - 8.474 ns
     - 8.474 ns
     - sign-off slack
   * - Setup, slow corner
     - not negative (250 ps, 5% OCV)
     - +0.623 ns (``u_cost_skid.out_data_q[32]`` to ``u_compare.s1_rate_q[31]``)
     - +1.210 ns
     - sign-off slack
   * - Hold, fast corner
     - not negative (60 ps)
     - +0.042 ns (``cand_data[62]`` to ``u_cand_skid.skid_data_q[62]``)
     - +0.085 ns
     - sign-off slack
   * - Slew on core nets
     - 0.75 ns
     - 0.587 ns (``u_copy_d1_b`` A_DIN[19], the pin's own limit 0.595 ns)
     - 0.694 ns
     - sign-off electrical
   * - Static IR drop
     - 3% a rail
     - 0.087% VDD, 0.058% VSS
     - 0.131% VDD, 0.071% VSS
     - sign-off ir
   * - Power, workload run, typical corner
     - 26.4 mW
     - 19.63 mW (166 pJ a cycle)
     - 28.66 mW (243 pJ)
     - sign-off power
   * - Die
     - 2,407,000 um2, A0's outline and pins
     - 2,406,939 um2, 0 changes to ports, pins, pin order, outline
     - 2,406,939 um2
     - sign-off goals, frozen
   * - Start of the core
     - 0.560 (area gate), 56% +/- 1% (outline check)
     - 0.5518 with the blockages; 54.8% without, missed
     - 0.5599
     - ``make checks-lc-lp``
   * - Hold buffers
     - under 8% of cell area
     - 203 (0.22%)
     - 997 (1.07%)
     - ``make checks-lc-lp``
   * - Global-route overflow
     - none before detailed routing
     - 914 tracks, missed
     - 1,195 tracks
     - ``make lc-lp-mouth-overflow``
   * - Clock nets joining two channels
     - none
     - 0
     - 7
     - ``make lc-lp-clock-channels``
   * - Cycles a CTU, copy and fetch, decision latency
     - 3,850, 2,200, 7 edges
     - 3,708, 2,066, at most 7
     - 3,708, 2,066
     - sign-off goals, ``make checks-lc-lp``
   * - Coverage, mutants
     - 99.4% lines, 99.3% branches; caught or listed
     - 99.58%, 99.58%; 30 of 30 and 19 of 20 (mutant 92, proved equivalent by ``make mutant-92-proof``)
     - as A0
     - sign-off coverage, mutants
   * - Planted faults
     - each fails
     - 5 of 5 on the bench (two gate faults, three of the head queue)
     - 3 of 3
     - sign-off faults

By group (mW), from ``flow/power_groups.tcl`` on each sign-off layout with sign-off's per-instance power: the clock tree and its wires 4.543 (A0 7.663), clock gates 0.121 (0.040), registers 10.410 (16.097), logic 3.073 (3.334), hold buffers 0.016 (0.066), SRAMs 1.463 (1.464), total 19.626 (28.662). The registers' clock pins read 8.345 mW against A0's 16.262 mW; how the timer splits a gated register's internal power between clock and data was not examined (`Low-power grade layout <../../runs/lc_lp_layout.rst>`__, Power by group).

Still open
----------

- The low-power grade started detailed routing with 914 tracks of global-route overflow, against the rule to start it only without. Holding the channels to 10% density and feeding each channel's clock from its west mouth took the first trial's 5,667 tracks to 914, under A0's 1,195, with no clock net joining two channels. What is left stands at the channel entrances on Metal3 and Metal5, where about 240 nets enter each channel through 94.4 um under the router's reserve of half the Metal3 tracks. Larger blockages and a lower global density did not help in eleven trials (`Low-power grade layout <../../runs/lc_lp_layout.rst>`__, Overflow). The router ended with no violation. A0, A1 and the speed grade keep their 1,195 and 1,559 tracks.
- The low-power grade starts at 54.8% of A0's core, 55.2% with its mouth blockages, against the 56% of the requirements within the outline check's 1%: it keeps A0's outline for the drop-in with 27,532 um2 fewer cells. ``make checks-lc-lp`` fails on it, and ``make signoff`` therefore ends with an error after every other check has passed.
- The power-recovery stage could not take out 203 hold buffers, which the resizer refuses to remove: 122 on paths from input ports and 81 driving SRAM inputs. Whether the extracted layout needs each was not checked. The worst hold path, ``cand_data[62]`` into the gated skid register, has +0.042 ns.
- The proof against A1 covers the functional mode, with ``scan_en`` low, and assumes that an x reads as zero in both units. The gated banks in scan shift rest on the scan shift simulation of ``make checks-lc-lp``.
- Sign-off's RTL comparison leaves 81 compare points of ``u_compare.s1_rate_q`` to random simulation; the project's own equivalence check of the routed netlist covers them.
- The power record's session gives no dynamic power to the SRAM read-data outputs and the buffers behind them (0.084 mW of A0's), and the groups take sign-off's own figures for every cell. The load-rate script has no bad input of its own.
- The speed grade is not a drop-in for A0. Its 508 hold buffers were not set against those its extracted layout needs; A0 needed 16 of its 997.
- Steppings A, B, C and A0 read ``ID`` 0x4B4D_0100 (erratum of the released parts). A and B keep their west-port erratum. A0 and A1 keep their 997 hold buffers.
- Carried over: no value stated for ``pready`` and ``pslverr`` between accesses; ``presetn`` clearing the read data checked only at power-up; the mask list matches cells by name; A1-3 unreached; Q2's seeds out; DRC density rules and feed points against the chip's real TopMetal2 not run; no chip has read the views.
