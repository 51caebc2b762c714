# Kosciuszko-MD

Kosciuszko-MD is the CU partition-decision neighbour stack of a single-channel 1080p60 HEVC encoder. For every 64x64 CTU it hands the RDO engines a reference set for each CU, keeps each CU's unsplit candidate and its context snapshot in ping-pong SRAM copies, compares the children's summed cost with their parent's, keeps the winner's border state and sends one decision word with the final quadtree to the entropy coder. It is one flat block in IHP SG13G2 at 118 MHz, with ten single-port SRAMs and 34,756 cells after scan. Three revisions are handed off: A; B, a timing ECO on A's routed layout for a long-life grade (60 ps of hold uncertainty, 0.75 ns of transition); and C, a functional ECO on B's routed layout that fixes an erratum of the west port of A and B. A low-cost derivative (`kosciuszko_lc`) has C's function with most of the reference-set buffer in two more SRAMs, on a die 11% smaller, its first metal stepping A1 (`kosciuszko_lc_a1`) gives it an `ID` of its own by rewiring four of its spare cells, and its speed grade (`kosciuszko_lc_fast`) runs A1's function at 148.5 MHz on a new layout.

![Routed layout: the SRAM column of five facing pairs against the east edge, the logic region to its west](doc/layout.png)

## Release 1.5

Release 1.5 is commit `7f92fdb`; the commits after it on main change documents and the sign-off record, into which they copy that build's figures, and the order of `make ci`, which since `63eb62c` runs the same checks in two groups side by side. It adds the derivative's speed grade (`kosciuszko_lc_fast`): A1's function at 148.5 MHz (6.734 ns) from the chip's video clock, reading `ID` 0x4B4D_0120, laid out anew from synthesis on the derivative's floorplan (plan, Derivative speed grade; `runs/lc_fast_layout.rst`). Steppings A, B and C, A0 and A1 stay as released. All figures in this section come from one clean build: a fresh clone next to the locked limits, an empty build folder and `make signoff SIGNOFF_FLAGS=--record` on commit `d04dcc9`, which rebuilt revision A to GDS, applied both ECOs, laid out the derivative from synthesis, ran A1's ECO stages on it, laid out the speed grade from synthesis and ran its ECO stages, and ran the whole sign-off on all six levels and the project's checks. `make handoff` then left out the speed grade's views, because no prerequisite named them; `7f92fdb` adds that one prerequisite and changes nothing else, and the same build folder then ran `make handoff` and the hand-off checks at `7f92fdb`.

- **The speed grade is signed off.** Its run ended `SIGNOFF PASS kosciuszko_lc_fast: 31 passed; not applicable: rebuilt, levels, record`, and every project check passed on it (`make checks-lc-fast`: the area gate, the floorplan and scan targets, the power limit, scan shift through all 17 chains, hold buffers, the routed netlist equivalent to the fast RTL, no unknown control output after reset, decision latency, outline). `signoff run --release` then passed on it: `SIGNOFF PASS kosciuszko_lc_fast: 32 passed; not applicable: rebuilt, levels`, the record check comparing with the figures that the same build wrote into `runs/signoff.csv`, now committed. One rule of the job was not met: detailed routing started with global-route overflow (below, and Still open).
- **A1, A0 and stepping C stay signed off**: `SIGNOFF PASS kosciuszko_lc_a1: 31 passed`, `SIGNOFF PASS kosciuszko_lc: 30 passed` and `SIGNOFF PASS kosciuszko_c: 31 passed`.
- **Steppings A and B are not signed off**, as before: `SIGNOFF OPEN kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim, faults` and `SIGNOFF OPEN kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim`, their west-port erratum, listed in `tb/pending`.
- Nothing released changed: `make same-design` found A's and B's files equal to release 1.0's (7 of 7), C's to release 1.2's (4 of 4), A0's to release 1.3's (4 of 4) and A1's routed netlist, DEF and GDS to release 1.4's (3 of 3, `runs/release_1.4.sha256`, taken from the clean build of `8a99af5`).
- CI (`.ci/run` on a fresh clone of main at `63eb62c`, empty home) passed in 15 min 55 s with the speed grade's lock, design, bench, mutant and coverage checks, its flow to detailed placement with sign-off's early check, and the bad inputs of its own scripts; one after the other, the same checks had taken 22 min 28 s.
- After `make handoff`, `make view-compare` held all 36 timing views (six levels, three corners, two modes) to the block's own port timing within 10 ps, `sdc-pessimism` (with the speed grade's SDCs on A0's layout and on its own), `mode-pin-arrivals`, `view-diff-c`, `view-diff-lc`, `view-diff-lc-a1`, `view-diff-lc-fast` (every pin on its side and in its order), `handoff-c-same`, `lc-mouth-overflow`, `mask-list`, `lc-fast-a0-timing`, `lc-fast-recode-proof` and `lc-fast-products` passed, and every bad input was caught (`checks-bad`, `checks-b-bad`, `checks-c-bad`, `checks-lc-fast-bad`, `view-compare-bad`, `view-diff-c-bad`, `same-design-bad`, `power-lc-bad`, `power-lc-fast-bad`, `mask-list-bad`, `mask-list-ci`, `lc-mouth-overflow-bad`, `check-bad`, `lc-check-bad`, `mutant-92-proof-bad`, `mutant-92-proof-lc-bad`, `lef-compare-bad`, `lc-fast-a0-timing-bad`, `sdc-pessimism-fast-bad`, `lc-fast-area-gate-bad`, `lc-fast-recode-proof-bad`, `lc-fast-products-bad`, `lc-fast-recode-bench-bad`).

The released A0 timed at 6.734 ns failed 589 setup endpoints, worst -0.638 ns, in six groups: the λ·R cone into `u_compare.s1_rate_q` and the compare chain (42 endpoints, -0.638 ns), the crossbar's write registers (342, -0.536 ns), the ports (91, -0.519 ns at `dec_ready`), the head queue's commit data and write-data register (104, -0.236 ns), fetch control (3, -0.112 ns) and the SRAM reads (7, -0.108 ns). Hold, recovery, the crossings and the shift-mode reset path (5.620 ns against 6.5 ns) met (`runs/lc_fast_a0_timing.rst`). The speed grade changes A0 in five ways, each from a record:

- The λ·R cone is the one RTL change. λ's radix-4 Booth digits are registered beside the active λ when the core takes a set and at the core reset, 24 flops, and stage 1 of `rd_compare` multiplies from them (`rtl_lc_fast/`). No port transfer moves and no register read changes. A k-induction proof holds the digit registers to the recode of the active λ in every cycle (`make lc-fast-recode-proof`), an exhaustive simulation holds both products to λ·R for all 2^32 pairs (`make lc-fast-products`), and an RTL assertion holds them at every cost that the bench sends. The planted fault, digits not reloaded at a take, fails the proof and the bench.
- Its cells did not fit A0's core at 56%. The area gate measured 582,704 um2 of cells after scan with 734,714 um2 of SRAMs and 11,328 um2 of mouth blockages, 0.5676 of A0's core against 0.560, and a synthesis for area gave the same netlist, so the core grew by 39 sites (18.72 um) at A0's height, to 0.5599. **The speed grade is not a drop-in for A0**: its pins keep their sides and order, at other positions (integration notes, Derivative speed grade).
- Hold is repaired to the 60 ps limit before routing and the ECO stage adds the margin on the extracted layout, where it found the margin met and added no cell. The SRAM branch kept its estimate at global routing.
- Partial placement blockages west of the d0 to d3 mouths cut the mouths' overflow, but the wires between channels moved to the east die margin.
- The clock tree's leaves are drive 2, as A0's. In the first full run the builder's drive-4 leaves put the clock tree 0.4 mW over and the block at 36.42 mW, above A0's energy a cycle.

![Speed grade: A0's arrangement in a core 18.72 um wider](doc/layout_lc_fast.png)

| Target | Limit | Speed grade | A0 | Source |
|---|---|---|---|---|
| Core clock | 6.734 ns (148.5 MHz) | 6.734 ns | 8.474 ns (118 MHz) | sign-off slack |
| Setup, slow corner | not negative (250 ps, 5% OCV) | +0.162 ns (`dec_ready` to `u_dec_skid.out_data_q[61]`) | +1.210 ns | sign-off slack |
| Hold, fast corner | not negative (60 ps) | +0.086 ns | +0.085 ns | sign-off slack |
| Crossings and reset inputs | 6.5 ns | met (recovery +1.208 ns) | 8 ns, met | sign-off slack, constrained |
| Slew on core nets | 0.75 ns | 0.596 ns (`u_ref._3864_/A2`) | 0.694 ns | sign-off electrical |
| Static IR drop | 3% a rail | 0.079% VDD, 0.123% VSS | 0.131%, 0.071% | sign-off ir |
| Power, workload run, typical corner | A0's energy a cycle, 36.07 mW | 34.29 mW (clock tree 8.09 mW) | 28.66 mW | sign-off power, `make power-lc-fast` |
| Energy a cycle | A0's | 231 pJ | 243 pJ | power over frequency |
| Cells | ceiling 66,000 | 30,909 synthesized, 28,439 by sign-off's count, 43,908 placed | 30,606, 28,111, 43,800 | sign-off size, placement |
| Utilization | 56% at the area gate | 0.5599 of the grown core with the mouth blockages (0.555 without), 0.604 routed | 0.560, 0.612 routed | `make lc-fast-area-gate`, `make outline-check` |
| Die | at most 2,444,000 um2 | 2,439,773 um2 (1391.04 x 1753.92 um) | 2,406,939 um2 (1372.32 x 1753.92 um) | sign-off goals |
| Frozen from A0's routed DEF | ports, pin order | 0 changes | \- | sign-off frozen |
| Hold buffers | under 8% of cell area | 508 cells, 0.53% | 997 cells, 1.07% | `make checks-lc-fast` |
| Global-route overflow before detailed routing | none | 1,559 tracks: 516 at the mouths (55, 60, 170, 221 at d3 to d0), 1,043 elsewhere (missed) | 1,195: 798 and 397 | `make lc-mouth-overflow` |
| `ctu_cycles`, `copy_fetch_cycles` | 3,850 and 2,200 | 3,708 and 2,066 | 3,708 and 2,066 | workload run |
| Decision latency | 7 edges | 7 (merges 6, write-backs 7) | 7 | `make checks-lc-fast` |
| Coverage | 99.4% lines, 99.3% branches | 99.584%, 99.582% | 99.579%, 99.582% | sign-off coverage |
| Mutants | caught or listed | 30 of 30, 19 of 20 (mutant 92, proved equivalent) | the same | sign-off mutants |
| Equivalence | proved | routed netlist to its synthesis in full; to the RTL 5,500 of 5,608 register next states proved and 108 product bits left to random simulation by sign-off, proved by `make checks-lc-fast` and the product check | proved | sign-off equiv, rtl; `make checks-lc-fast` |
| Planted faults | each fails | 4 of 4 (the recode fault and A0's three head-queue faults) | 3 of 3 | sign-off faults |
| DRC, LVS, antennas, router markers | none | 0, clean, 0, 0 | 0, clean, 0, 0 | sign-off drc, lvs, antenna, routing |
| Timing views | within 10 ps of the block's own timing | 6 of 6 | 6 of 6 | `make view-compare` |

Still open:

- The speed grade started detailed routing with 1,559 tracks of global-route overflow, against the rule to start it only without. The mouth blockages took the d0 to d2 mouths from 318, 211 and 194 tracks to 221, 170 and 60, but the wires between channels then ran round the east end of the SRAM column in the die margin. Relieving that margin moved them west of the column, and lower layer adjustments only lower the figure by lowering the reserve, so no remedy was found in three trials and two full runs (`runs/lc_fast_layout.rst`, Overflow). The router ended with no violation.
- The speed grade is not a drop-in for A0: its core is 18.72 um wider and its pins stand at other positions.
- The 508 hold buffers were not set against the buffers that its extracted layout needs; A0 needed 16 of its 997.
- Sign-off's RTL comparison leaves the 108 product bits of `u_compare.s1_rate_q` to random simulation; the project's own equivalence check and the product check cover them.
- The bad input of `make same-design` alters a file of revision A, not one of A1's.
- Steppings A, B, C and A0 read `ID` 0x4B4D_0100 (erratum of the released parts). A and B keep their west-port erratum. A0 and A1 keep their 997 hold buffers and their mouth overflow.
- Carried over from release 1.4: no value stated for `pready` and `pslverr` between accesses; `presetn` clearing the read data checked only at power-up; the mask list matches cells by name; A1-3 unreached; Q2's seeds out; DRC density rules and feed points against the chip's real TopMetal2 not run; no chip has read the views.

## Release 1.4

Release 1.4 is commit `8a99af5`; the commits after it on main change only documents and the sign-off record, into which they copy that build's figures. It adds the derivative's first metal stepping, A1 (`kosciuszko_lc_a1`), which reads `ID` 0x4B4D_0111 where every released part reads 0x4B4D_0100 (interface, Identification, with the erratum of the released parts). Steppings A, B and C and the derivative as released (A0) stay as they were. All figures in this section come from one clean build of it: a fresh clone next to the locked limits, an empty build folder, `make signoff SIGNOFF_FLAGS=--record`, which rebuilt revision A to GDS, applied both ECOs, laid out the derivative from synthesis, held it to release 1.3's digests, ran A1's ECO stages on it and ran the whole sign-off on all five levels and the project's checks, then `make handoff` and the hand-off checks.

- **A1 is signed off.** Its run ended `SIGNOFF PASS kosciuszko_lc_a1: 31 passed; not applicable: rebuilt, levels, record`, and every project check passed on it (`make checks-lc-a1`: scan shift through all 17 chains, no unknown control output after reset, hold buffers, decision latency, outline against A0's floorplan, equivalence of the routed netlist with the patched RTL, and A0's floorplan and scan targets). `signoff run --release` then passed on it: `SIGNOFF PASS kosciuszko_lc_a1: 32 passed; not applicable: rebuilt, levels`, the record check comparing with the figures that the same build wrote into `runs/signoff.csv`, now committed.
- **The derivative A0 and stepping C stay signed off**: `SIGNOFF PASS kosciuszko_lc: 30 passed; not applicable: frozen, rebuilt, levels, record` and `SIGNOFF PASS kosciuszko_c: 31 passed; not applicable: rebuilt, levels, record`.
- **Steppings A and B are not signed off**, as before: `SIGNOFF OPEN kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim, faults` and `SIGNOFF OPEN kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim`, their west-port erratum, listed in `tb/pending`. The bench's new cases pass on them; only the listed runs fail.
- Nothing released changed: `make same-design` found A's and B's files equal to release 1.0's (7 of 7), C's to release 1.2's (4 of 4) and A0's synthesized and routed netlists, DEF and GDS to release 1.3's (4 of 4, `runs/release_1.3.sha256`, from the clean build of `489957e`). The A1 stages ran only after the same comparison of A0 (`same-design-a0`).
- After `make handoff`, `make view-compare` held all 30 timing views (five levels, three corners, two modes) to the block's own port timing within 10 ps, `sdc-pessimism`, `mode-pin-arrivals`, `view-diff-c`, `view-diff-lc`, `view-diff-lc-a1`, `handoff-c-same` and `lc-mouth-overflow` passed, the mask list passed with six masks changed, and every bad input was caught (`checks-bad`, `checks-b-bad`, `checks-c-bad`, `view-compare-bad`, `view-diff-c-bad`, `same-design-bad`, `power-lc-bad`, `mask-list-bad`, `mask-list-ci`, `lc-mouth-overflow-bad`, `check-bad`, `lc-check-bad`, `mutant-92-proof-bad`, `mutant-92-proof-lc-bad`).
- In the first clean build of this release, five sign-off runs side by side outgrew the machine's memory and the kernel stopped stepping B's. `make signoff` now starts A1's run when the derivative's ends, and the build above is a second clean build of the fixed commit.

A1 is A0 with a metal-only ECO (`runs/lc_a1_eco.rst`, plan: Derivative metal stepping A1). `eco/lc_a1_id.patch` changes the ID value in a copy of the RTL, and `eco/lc_a1_expected_id.patch` the bench's expected ID in a copy of the bench. In A0's netlist the load of bits 30 and 27 of the read-data register takes a term that is 1 only on the setup edge of a read of `ID` that is neither a write nor refused. A spare NOR2 and a spare inverter for each of bits 0 and 4 OR that term into the bit's data pin, four cells of one cluster about 70 um from the flops. Taps were chosen by their estimated slow-corner transition with the new leg. The ECO stages (`make eco-lc-a1`) start only when A0 equals its release digests, and route the seven changed nets with the router's incremental mode. The bench grew cases in its `regs` run, which every level runs: a refused write to `ID`, an idle bus left at 0x01C, and every register read before and after a read of `ID`.

![Stepping A1: A0's layout with the four used spare cells framed near the south edge, beside the read-data register](doc/layout_lc_a1.png)

| Target | Limit | A1 | A0 | Source |
|---|---|---|---|---|
| ID | 0x4B4D_0111 | 0x4B4D_0111 | 0x4B4D_0100 (erratum) | bench, `regs` run |
| Setup, slow corner | not negative (250 ps) | +1.210 ns | +1.210 ns | sign-off slack |
| Hold, fast corner | not negative (60 ps) | +0.085 ns | +0.085 ns | sign-off slack |
| New paths through the spares | APB budget, 8 of 20 ns | setup +8.326 ns (slow), hold +0.345 ns (fast) | \- | `make eco-lc-a1` (changed-net reports) |
| Slew | 0.75 ns | 0.694 ns worst (`scan_enable_2_11/A`); 0.222 ns worst on the changed nets (estimated 0.256 ns before routing) | 0.694 ns | sign-off electrical, changed-net reports |
| Static IR drop | 3% | 0.131% VDD, 0.071% VSS | the same | sign-off ir |
| Power, workload run, typical corner | A0's | 28.66 mW | 28.66 mW | sign-off power |
| Cells | ceiling 56,000 | A0's layout, no cell added; sign-off's count of the patched RTL's synthesis 28,288 (30,649 synthesized) | 28,111 (30,606) | sign-off size, frozen |
| Die | at most 2,407,000 um2 | 2,406,939 um2 | 2,406,939 um2 | sign-off goals |
| Frozen from A0's routed DEF | base layers, placement, clock tree, ports, pins, pin order, outline | 7 of 7 unchanged | \- | sign-off frozen |
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | \- | sign-off goals |
| Nets rerouted | \- | 9: the 7 changed nets and two tie nets of the cluster | \- | sign-off frozen |
| Spare cells used | \- | 4 of 380: `spare_2_4`, `spare_2_5` (NOR2) and `spare_2_0`, `spare_2_1` (inverters), cluster 2 at (421 to 440, 94 to 104) um | none | map stage, spare list |
| Masks changed | metal and via only | Metal2, Metal3, Metal4, Via1, Via2, Via3 | \- | `make mask-list` |
| Equivalence | proved | routed netlist equal to the patched RTL's synthesis (sign-off equiv, rtl; `make checks-lc-a1`) | proved | sign-off, `make checks-lc-a1` |
| Mutants, coverage | caught or listed; 99.4% lines, 99.3% branches | 30 of 30, 19 of 20 (mutant 92, proved equivalent); 99.579%, 99.582% | the same | sign-off mutants, coverage |
| Planted faults | each fails | 3 of 3: A0's ID fails the bench; the term from the bare decode and the term in `LAMBDA` each rebuild the ECO stages and fail the netlist simulation | 3 of 3 | sign-off faults |
| Hold buffers | under 8% of cell area | 1.07% (997 cells, A0's) | 1.07% | `make checks-lc-a1` |
| DRC, LVS, antennas, router markers | none | 0, clean, 0, 0 | 0, clean, 0, 0 | sign-off drc, lvs, antenna, routing |
| Timing views | within 10 ps of the block's own timing | 6 of 6; at most 6.2 ps from A0's (`pwdata[0]` setup, slow) | 6 of 6 | `make view-compare`, `view-diff-lc-a1` |

Still open:

- Steppings A, B, C and A0 read `ID` 0x4B4D_0100, listed as an erratum of the released parts; software cannot tell them apart by `ID`. Steppings A and B keep their west-port erratum.
- A0 and A1 keep A0's 997 hold buffers, placed by the hold repair at global routing against the estimated long SRAM clock branch; 16 of them are needed for the 60 ps limit on the final layout (`runs/lc_first_pass.rst`, Hold buffers). A later base-layer spin can route the SRAM branch first and repair hold to the limit at global routing (V3).
- The d0 to d2 channel mouths of A0 and A1 keep their global-route overflow (V5). The regenerated mouth table (`make lc-mouth-overflow`) does not reproduce release 1.3's, whose script was lost, and shows A's mouths carrying more than stepping A's (798 against 332 tracks).
- The plan's first estimate of 28,000 cells after scan is 11.9% under the derivative's 31,782; the plan now gives both and why.
- On Metal1, 11 via placements differ, but its shapes do not; the mask list reports the layer, and we count it as unchanged.
- The interface states no value for `pready` and `pslverr` between accesses, and the bench checks neither. It checks that `presetn` clears the read data only at power-up.
- The mask list matches cells by name, so a renamed but identical cell would be reported as a change.
- No run reaches the merge's port hold or a last word with `cand_ready` low (A1-3), and the extra backpressure seeds of review Q2 stay out of the description (12-run limit).
- Not run: DRC density rules, feed points against the chip's real TopMetal2 pitch; no chip has read the views.

## Release 1.3

Release 1.3 is commit `489957e`; the commits after it on main change only documents and the sign-off record, into which they copy that build's figures. It adds the low-cost derivative `kosciuszko_lc` and keeps steppings A, B and C as released. All figures in this section come from one clean build of it: a fresh clone next to the locked limits, an empty build folder, `make signoff SIGNOFF_FLAGS=--record`, which rebuilt revision A to GDS, applied both ECOs, laid out the derivative from synthesis and ran the whole sign-off on `kosciuszko`, `kosciuszko_b`, `kosciuszko_c` and `kosciuszko_lc` and the project's checks on all four, then `make handoff` and the hand-off checks.

- **The derivative is signed off.** Its run ended `SIGNOFF PASS kosciuszko_lc: 30 passed; not applicable: frozen, rebuilt, levels, record`, and every project check passed on it. `signoff run --release` then passed on it: `SIGNOFF PASS kosciuszko_lc: 31 passed; not applicable: frozen, rebuilt, levels`, the record check comparing with the figures that the same build wrote into `runs/signoff.csv`, now committed. Its release run leaves out the kit's extra DRC rules, as sign-off does for a release of over 10,000 cells, and the record run above ran them.
- **Stepping C stays signed off**: `SIGNOFF PASS kosciuszko_c: 31 passed; not applicable: rebuilt, levels, record`. `signoff run --release` passed on it again: `SIGNOFF PASS kosciuszko_c: 32 passed; not applicable: rebuilt, levels`.
- **Steppings A and B are not signed off**, as in release 1.2: `SIGNOFF OPEN kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim, faults` and `SIGNOFF OPEN kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim`, their west-port erratum, listed in `tb/pending`.
- A, B and C did not change: `make same-design` found A's and B's synthesized and routed netlists, routed DEFs and GDS (time stamps cleared) equal to release 1.0's (7 of 7 files, `runs/release_1.0.sha256`), and C's synthesized and routed netlists, DEF and GDS equal to release 1.2's (4 of 4, `runs/release_1.2.sha256`, taken from the clean build of `dc96500`).
- After `make handoff`, `make view-compare` held all 24 timing views (three revisions and the derivative, three corners, two modes) to the block's own port timing within 10 ps, `sdc-pessimism`, `view-diff-c`, `view-diff-lc` and `handoff-c-same` passed, the spare-cell list holds 494 cells (380 spares and their 114 ties), and every bad input of the project's checks was caught (`checks-bad`, `checks-b-bad`, `checks-c-bad`, `view-compare-bad`, `view-diff-c-bad`, `same-design-bad`, `power-lc-bad`, `mutant-92-proof-bad`, `mutant-92-proof-lc-bad`, `check-bad`, `lc-check-bad`).

The derivative keeps stepping C's function, ports and register map, with most of the reference-set buffer in two more SRAMs, `u_setbuf_lo` and `u_setbuf_hi` (`doc/plan.rst`, Low-cost derivative). The stream sends from an ordered head queue of eight 128-bit beats in flops, and a beat that finds the queue full, or an earlier beat of its set in the SRAMs, is written there and read back in order into a slot reserved when the read is granted. Its RTL is in `rtl_lc/` (the files that differ, with stepping C's port fix), and a reviewer outside the change read the microarchitecture before the RTL was written (design review Q1 to Q8, with L1 to L5). The layout is a new one from the same flow with stepping B's limits and SDCs, in the east-column arrangement A, which global routing preferred to arrangement B by 1,129 tracks of overflow against 8,975 (`runs/lc_floorplan.rst`). The flow left no violation, so no ECO stage was run (`runs/lc_first_pass.rst`). A layout stage adds 38 clusters of spare cells, and `make handoff` lists them with their locations.

Stepping C's surviving control mutant 92 is now proved equivalent: `make mutant-92-proof` shows by k-induction that a done west port always has its set counted ahead and room in the cost buffer (the walk with its west skid buffers, k = 1), under the one assumption that the north port closes no set that was not requested, which the same target proves on the assembler and its north skid buffer (k = 4). `make mutant-92-proof-lc` proves both on the derivative's copy, with its head queue. Both fail on their bad inputs.

![Low-cost derivative: six SRAM pairs in the east column, the set-buffer pair at the top](doc/layout_lc.png)

| Target | Limit | Derivative | Stepping C | Source |
|---|---|---|---|---|
| Die | at most 2,444,000 um2 (10% below C); goal now its frozen outline, 2,407,000 | 2,406,939 um2 (1372.32 x 1753.92 um), 11.4% below C | 2,715,825 um2 | sign-off goals |
| Utilization at the floorplan, aspect | 56%, at most 1.3 | 56.0%, 1.280; 61.2% placed | 56.0%, 1.229; 61.0% | `make checks-lc` (outline), sign-off placement |
| Cells after scan | about 28,000 planned (ceiling 56,000) | 31,782 (30,618 synthesized, 1,164 scan-enable buffers); sign-off's count 28,111 | 34,757; 30,435 | synthesis, scan stitch, sign-off size |
| Setup, slow corner | not negative (250 ps) | +1.210 ns | +0.883 ns | sign-off slack |
| Hold, fast corner | not negative (60 ps) | +0.085 ns | +0.072 ns | sign-off slack |
| Slew on core nets | 0.75 ns | 0.694 ns worst (`scan_enable_2_11/A`) | 0.660 ns | sign-off electrical |
| Static IR drop | 3% | 0.131% VDD, 0.071% VSS | 0.065%, 0.060% | sign-off ir |
| Power, workload run, typical corner | against C | 28.66 mW (-10.6%) | 32.08 mW | sign-off power, `make power-lc` |
| `ctu_cycles`, `copy_fetch_cycles` | 3,850; 2,200 | 3,708; 2,066 | 3,708; 2,066 | workload run |
| Mutants | every one caught or listed | 30 of 30; 19 of 20 control, the survivor mutant 92 proved equivalent | the same | sign-off mutants, `make mutant-92-proof-lc` |
| Coverage | at least 99.4% lines, 99.3% branches | 99.579%, 99.582% (the unreachable `err_last` branch left out) | 99.576%, 99.436% | sign-off coverage |
| Spare cells | about 1% of instances | 380 in 38 clusters (1.00%) and 114 tie cells, fixed, off the chains | none | spare-cell stage |
| Hold buffers | under 8% of cell area | 1.07% (997 cells) | 0.06% | `make checks-lc` |
| Decision latency | 7 edges | 7 | 7 | `make checks-lc` |
| DRC, LVS, antennas, router markers | none | 0, clean, 0, 0 | 0, clean, 0, 0 | sign-off drc, lvs, antenna, routing |
| Planted faults | each fails the bench | 3 of 3 | 3 of 3 | sign-off faults |

Still open:

- Steppings A and B keep their erratum (release 1.2).
- The plan expected about 28,000 cells after scan. The derivative has 31,782 by the flow's count, because the queue's slot selects and read mux stayed in logic; the area target is met.
- The spare cells are read by sign-off as unconnected logic. No check of its own says that a cell is a spare; that they are untouched and off the chains was read from the final DEF (`runs/lc_first_pass.rst`).
- Arrangement A was routed with 1,129 tracks of global-route overflow, against the rule to route only without overflow; the router ended with no violation.
- No run reaches the merge's port hold or a last word with `cand_ready` low (A1-3). The extra backpressure seeds of review Q2 stay out of the description, because sign-off allows 12 runs.
- Not run: DRC density rules, feed points against the chip's real TopMetal2 pitch; no chip has read the views.

## Release 1.2

Release 1.2 is commit `dc96500`; the commits after it on main change only documents and the sign-off record, into which they copy that build's figures for stepping C. All figures in this section come from one clean build of it: a fresh clone next to the locked limits, an empty build folder, `make signoff SIGNOFF_FLAGS=--record`, which rebuilt revision A to GDS, applied both ECOs and ran the whole sign-off on `kosciuszko`, `kosciuszko_b` and `kosciuszko_c` and the project's checks on all three, then `make handoff` and the hand-off checks.

- **Stepping C is signed off.** The run ended `SIGNOFF PASS kosciuszko_c: 31 passed; not applicable: rebuilt, levels, record`, and every project check passed on it. `signoff run --release` then passed on it: `SIGNOFF PASS kosciuszko_c: 32 passed; not applicable: rebuilt, levels`, the record check comparing with the figures that the same build had written into `runs/signoff.csv`, now committed.
- **Steppings A and B are not signed off.** `SIGNOFF OPEN kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim, faults` and `SIGNOFF OPEN kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim`. What is open is their west-port erratum (below), listed in `signoff/pending`, and fixed in C. Every project check passed on both.
- A and B did not change: `make same-design` found their synthesized and routed netlists, routed DEFs and GDS (time stamps cleared) equal to release 1.0's, 7 of 7 files equal to `runs/release_1.0.sha256`, and every layout figure of A and B below stands.
- After `make handoff`, `make view-compare` held all 18 timing views (three revisions, three corners, two modes) to the block's own port timing within 10 ps, `make sdc-pessimism`, `view-diff-c` and `handoff-c-same` passed, and every bad input of the project's checks was caught (`checks-bad`, `checks-c-bad`, `view-compare-bad`, `view-diff-c-bad`, `same-design-bad`, `eco-changes-bad`, `eco-fixed-bad`).

Stepping C changes one term of `qt_walk` (`eco/cost_ready.patch`, applied by make to a copy of the frozen RTL): `cost_ready` stays low until its CU's `cand_last` has been transferred (`doc/plan.rst`, Stepping C). The ECO adds one AND gate ahead of the `cost_ready` register in a free site beside its inputs and routes its three nets again (`runs/feco.rst`). A reviewer outside the change read it before it was committed, and its findings are design review rows C1 to C3 and D1 to D3. The bench now draws costs with a CU's first word after idle cycles, costs waiting through pauses of their CU's words, and paused last words beside their costs, up to the CU that closes a CTU's root, and the `malformed` run checks that a CU without `cand_last` holds the port until `rst_n`.

![Stepping C: the ECO's gate, framed near the west edge](doc/layout_c.png)

| Stepping C target | Limit | Result | Source |
|---|---|---|---|
| Instances added, removed, resized or moved | at most 1% of B's 45,648 | 1 (0.002%): 1 added, 0 removed, 0 resized, 0 moved; 3 nets rerouted | sign-off frozen |
| Setup, hold (B's limits: 250 ps and 60 ps of uncertainty) | not negative | setup +0.883 ns (slow, func), hold +0.072 ns (fast), the same as B | sign-off slack |
| DRC (with the extra rules), LVS, antennas, router markers | none | 0, clean, 0, 0 | sign-off drc, lvs, antenna, routing |
| Scan shift, unknowns after reset, hold buffers | pass | 17 chains, each pattern out after exactly its length; 0 unknown of 11,977 samples; 0.06% of cell area | `make checks-c` |
| Ports, pins, pin order, outline, SRAMs, registers, clock tree, grid | unchanged from B | unchanged; LEF and pin file equal to B's | sign-off frozen, `make checks-c handoff-c-same` |
| Equivalence | ECO netlist = patched RTL | proved against its resynthesis and matched to the RTL copy; own proof against the RTL copy | sign-off equiv, rtl; `make equiv-c` |
| Decision latency | 7 edges | 7 (merges 6, root write-backs 7), 238 merges and 18 write-backs with every cost overlap of the bench | `make checks-c` |
| `ctu_cycles`, `copy_fetch_cycles` | 3,850; about 2,200 | 3,708; 2,066 (unchanged) | workload run |
| Mutants | 100% and 100% | 30 of 30; **19 of 20 (missed, pending)** | sign-off mutants |
| Coverage | at least release 1.0's 99.4% and 99.3% | 99.576% of lines, 99.436% of branches, with the unreachable `err_last` branch left out (99.435% and 99.296% with it) | sign-off coverage |
| Hand-off views against the block's own timing | within 10 ps | all six within 10 ps; 52 or 53 of 2,779 arc tables differ from B's, by 73.7 ps at most (`cand_last` setup, slow) | `make view-compare view-diff-c` |

Errata of steppings A and B (interface, Coding units and visit order):

- `cost_ready` is high through the candidate phase, so a cost offered while its CU's last candidate word waits is accepted first; the CU ends without that word, `err_last` is set and the next set can carry a stale start state (design review A2-2). The `backpressure` runs fail on it, on the RTL and on both netlists.
- A cost transferred on the same edge as its CU's last word closes its chain one edge late, 8 edges after the cost against the limit of 7 (`nested`, cases `cost_beside_last` and `paused_last`).
- A CU without `cand_last` has its cost accepted, where stepping C holds the port (`malformed`).
- Engines for A and B must offer each cost only after its CU's last word has been transferred. Coverage, mutants and A's planted fault cannot be judged on their RTL while runs fail.

Still open:

- Stepping C's one surviving control mutant (`stepping_c_control_mutants` in `signoff/pending`): it holds the old part of the new ready term at 1, which differs only when a cost buffer with two untaken costs meets a third CU's last word. The walk fetches no third set while two costs wait, so we read it as unreachable; this was not proved, and no test kills it.
- No run reaches the merge's port hold or a last word with `cand_ready` low (A1-3), on any stepping.
- The reference model still gives A and B's outcome for a CU without `cand_last`; the bench checks C's outcome itself.
- Not run: the DRC deck's density rules (left to the chip's fill), the grid's feed points against the chip's real TopMetal2 pitch; no chip has read the views.

## Release 1.1

Release 1.1 is commit `55f2105`; the commits after it on main change only documents. It changes no design, constraint or layout script: one clean build of it (a fresh clone next to the locked limits, an empty build folder, `make signoff SIGNOFF_FLAGS=--record`, then `make handoff` and the hand-off checks) rebuilt netlists, routed DEFs and GDS equal to release 1.0's (`make same-design`: 7 of 7 files equal to `runs/release_1.0.sha256`), and every layout figure below stands.

- The bench drives the candidate and cost channels as independent sources, and a new case (`cost_beside_last`) offers every cost beside its CU's last word. A planted fault (`tests/cases/cost_before_last.patch`) is listed in the sign-off configuration.
- `make handoff` also writes a scan-shift timing view at each corner for both revisions. `make view-compare` holds all 12 views to the block's own port timing: every one agrees within 4 ps. The integration notes give the arrivals of `scan_en` and `test_mode` at their loads, and the measured pessimism of the hand-off SDCs (up to 103 ps on the reference-set outputs at the slow corner, not the 35 ps stated before).
- The outline goal in the limits files now holds the re-frozen outline (at most 2,716,000 um2); the die is 2,715,825 um2.

**Not signed off.** The clean run ended `SIGNOFF OPEN kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim, faults` and `SIGNOFF OPEN kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim`. Every project check passed. `signoff run --release` was not run, because its bars allow nothing open. The new bench finds two faults in release 1.0's RTL, in the port readies of `qt_walk`, and the RTL is frozen for this release, so they stand in `signoff/pending`:

- The block accepts a cost while its CU's last candidate word still waits, because `cost_ready` stays high through the candidate phase (three `backpressure` runs fail, on the RTL and on both netlists). This is the case of design review A2-2.
- A cost transferred on the same edge as its CU's last word has the chain's first word written 8 edges later, against the limit of 7 (the `nested` run, case `cost_beside_last`, stops on the RTL assertion).

While runs fail, sign-off cannot judge coverage, mutants or the planted fault. On a copy with the proposed one-line port fix (testbench notes of release 1.1) all twelve runs pass, coverage is 99.364% of lines and 99.296% of branches, 30 of 30 and 20 of 20 mutants are caught, and the planted fault fails the bench. No run reaches the merge's port hold (A1-3). The figures below are release 1.0's, which the rebuild reproduced.

## Targets and results

These are release 1.0's figures for revisions A and B, which the clean build of release 1.2 reproduced (stepping C's are above). They come from one clean build of commit `e06ede4`: a fresh clone next to the locked limits, an empty build folder, and `make signoff SIGNOFF_FLAGS=--record`, which rebuilt revision A to GDS, applied the ECO, ran the whole sign-off on `kosciuszko` and `kosciuszko_b` and the project's checks on both. Later commits changed only documents and records. `runs/signoff.csv` holds the run's figures, `runs/closure.rst` and `runs/eco.rst` its records.

| Target (specification) | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C, 5% OCV, 250 ps) | 8.474 ns | setup +0.883 ns (func), +1.893 ns (shift, 40 ns, the 8 ns bound from `rst_n`) | same layout and slack | sign-off slack |
| Hold, fast corner | >= 0 with 40 ps (A), 60 ps (B) | +0.092 ns | +0.072 ns | sign-off slack |
| Max transition on core nets | 1.0 ns (A), 0.75 ns (B) | 0.660 ns worst (`rebuffer14473/A`, slow corner) | 0.660 ns, no pin over 0.75 ns | sign-off electrical |
| Port budgets (west 3.8, north 4.2, east 4.6, APB 8 of 20 ns) | met | met; port-register skew 0.120 ns | met; 0.120 ns | sign-off slack, clocks |
| Static IR drop per rail | 3% | 0.065% at 32.1 mW (feed points assume the chip's TopMetal2 pitch, `doc/integration.rst`) | same | sign-off ir, power |
| Hold buffers | < 8% of cell area | 0.06% (85 cells) | 0.06% (85 cells) | `make hold-buffers`, `make checks-b` |
| ECO: instances added, resized or moved | at most 4% | | 0 of 45,648 (the layout already met B's limits); 16 of 51,735 on the development layout | `make eco-changes` |
| Decision latency, last cost to the chain top's first word at its destination | 7 cycles | 6 for merges, 7 for the root's write-back; 8 (missed) when the cost is transferred on the same edge as its CU's last word (case `cost_beside_last`) | same RTL | `make decision-latency`, RTL assertion |
| Longest CTU period at 1080p60 (`ctu_cycles`) | 3,850 cycles | 3,708 | same RTL | workload run |
| The block's own copy and fetch cycles (`copy_fetch_cycles`), one set in flight | about 2,200 (1,600 with two sets) | 2,066 | same RTL | workload run |
| Cells after scan | about 32,000 (ceiling 64,000) | 34,756 (32,680 synthesized, 2,076 scan-enable buffers); 45,638 placed with the clock tree, repair buffers and ties | same | sign-off size, placement |
| Utilization at the floorplan, aspect, outline | 56%, at most 1.3 | 56.0%, 1.229; die 1487.52 x 1825.74 um (2.716 mm2); 61.0% routed | same outline | `make outline-check`, sign-off placement, goals |
| DRC (with the extra rules), LVS, antennas, router markers | none | 0, clean, 0, 0 | 0, clean, 0, 0 | sign-off drc, lvs, antenna, routing |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | release 1.0: 99.4% and 99.3%; 100% and 100%. Release 1.1: not judged while runs fail (99.364%, 99.296%, 30 of 30, 20 of 20 on a copy with the proposed port fix) | same RTL | sign-off coverage, mutants |

The throughput limit is the specification's figure for the chosen size: it gives at most 1,600 cycles with two reference sets in flight and about 2,200 with one, and the design has one (`REF_SETS = 1`, `doc/plan.rst`, Size). More set buffers would not lower the figure in this microarchitecture.

## Status

**Release 1.0 was signed off.** Its clean run ended `SIGNOFF PASS kosciuszko: 29 passed` and `SIGNOFF PASS kosciuszko_b: 30 passed` (not applicable: rebuilt, levels, faults, record, and frozen for A), and every project check passed on both: scan shift through all 17 chains, no unknown control output after reset, hold buffers, decision latency, outline, and for B the instance count, the unchanged SRAMs, registers, clock tree and grid, and the equivalence of its netlist with the RTL. `signoff/pending` is empty. `signoff run --release` then passed on both configurations in the same build (`SIGNOFF PASS kosciuszko: 30 passed`, `SIGNOFF PASS kosciuszko_b: 31 passed`, the record check now comparing with `runs/signoff.csv`).

**Release 1.0** is the design of commit `e06ede4`, together with the documents and records of the commits after it, which change no design, constraint, flow or configuration file.

- The RTL is frozen at commit `e46b99c`, after the review of the start- and end-state registers (design review A1-1 to A1-6) reopened it; the change was reviewed again by a reviewer outside it (A2-1 to A2-7). Its outline at 56% is in `doc/plan.rst` (RTL freeze, Floorplan).
- Revision A's flow leaves stepping B's margins (`runs/margins.rst`), so the ECO on the re-frozen layout changed no instance. The ECO's repair was exercised on an earlier layout that missed stepping B's limits (21 pins over 0.75 ns, cleared with 16 changed instances, `runs/eco.rst`).
- Not checked, and left to the chip team: the density rules of the DRC deck (sign-off ran every other rule, the extra ones included), and the feed points of the grid against the chip's real TopMetal2 straps (the static drop rests on an assumed 200 um pitch). The views have not been read by a chip.
- Known gaps in the verification (release 1.1): no run reaches the merge's port hold (A1-3), and the A2-2 case is now reached and fails, as stated under Release 1.1. Release 1.2 fixes it in stepping C.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: sign-off's lock, design, bench, mutant and coverage checks; the flow through global placement and scan stitching; equivalence of that netlist with the RTL; sign-off's early check on the placed design; the floorplan and scan check and its bad-input case; stepping B's lock and design checks and the bad inputs of its ECO checks; stepping C's patch applied, its lock, design, bench, mutant and coverage checks, and the bad input of its ECO count; the derivative's lock, design, bench, mutant and coverage checks, its flow through detailed placement with the spare cells and sign-off's early check on it, its floorplan check, and the bad input of the power comparison; A1's RTL and bench copies with their lock, design, bench, mutant and coverage checks, and the mask list on generated GDS pairs; the speed grade's lock, design, bench, mutant and coverage checks on its bench copy, its flow through detailed placement with sign-off's early check, its area gate and floorplan checks with their bad inputs, the bad inputs of its power limit, and the proof of its λ recode and the check of its products with their bad inputs |
| `make final` | Synthesis to routed layout, GDS, picture and final timing reports in `build/flow/` |
| `make eco` | Stepping B's ECO on a copy of the routed layout, with its GDS and final timing reports in `build/flow_b/` |
| `make rtl-c`, `make eco-c` | Stepping C's RTL (the frozen RTL with `eco/cost_ready.patch`, in `build/rtl_c/`), and its ECO on a copy of stepping B's routed layout, with its GDS, picture and final timing reports in `build/flow_c/` |
| `make lc-place`, `make lc-final` | The derivative's layout from synthesis, with its spare cells, to placement or to routed layout, GDS, picture and final timing reports in `build/flow_lc_a/` (`LC_ARRANGEMENT=b` builds the other SRAM arrangement in `build/flow_lc_b/`) |
| `make rtl-lc-a1`, `make eco-lc-a1` | A1's RTL and bench (copies with the patches in `eco/`, in `build/rtl_lc_a1/`), and its metal-only ECO on A0's routed layout once A0 equals its release digests, with its GDS, picture, final timing and changed-net reports in `build/flow_lc_a1/` |
| `make lc-fast-route`, `make lc-fast-final` | The speed grade's layout from synthesis with its area gate, to routed layout in `build/flow_lc_fast/`, then stepping B's ECO stages on it, with its GDS, picture and final timing reports in `build/flow_lc_fast_eco/`; `make tb-lc-fast` makes its bench copy in `build/tb_lc_fast/` |
| `make signoff` | `make final`, `make eco`, `make eco-c`, `make lc-final`, `make eco-lc-a1` and `make lc-fast-final`, the whole sign-off run of each revision, the derivative, A1 and the speed grade (A1's after the derivative's, the speed grade's after C's), then the project's own checks on all six (`checks-lc` includes the proofs of mutant 92 and the power against C, `checks-lc-fast` the area gate and the power limit; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | The views for chip integration of each revision in `build/handoff/a/`, `b/` and `c/`, and of the derivative in `lc/` (GDS, LEF, Liberty of each mode at three corners, netlist, SPEF, SDC of each mode for each corner, pin order, and the derivative's spare-cell list); `make view-compare sdc-pessimism mode-pin-arrivals` check and measure them, `make view-diff-c handoff-c-same` compare C's with B's, `make view-diff-lc` the derivative's with C's; A1's views, spare list and mask list are in `lc_a1/`, and `make view-diff-lc-a1` compares them with A0's; the speed grade's views and spare list are in `lc_fast/`, and `make view-diff-lc-fast` compares its arcs, outline and pins with A0's |
| `make same-design` | Holds A, B, C, A0 and A1 to the digests of their releases (`runs/release_*.sha256`) |
| `make lc-fast-a0-timing` | The released A0 timed at 6.734 ns with the speed grade's SDCs, every failing endpoint in a cause group |
| `make lc-mouth-overflow` | Global-route overflow at each channel mouth of the derivative's SRAM column |
| `make -f model/model.mk cases model-check` | Regenerates the bench's case data from the reference model and runs the model's self-test |

The repository needs the machine's `signoff` command, which is the project's sign-off, and the design tools listed in `tools/README.rst` together with the IHP SG13G2 PDK and OpenROAD flow scripts at `$PDK_ROOT` and `$FLOW_HOME`. Everything that names a particular tool lives in `tools/`. `build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification: units, memories, floorplan, clocking and budgets), `interface.rst` (ports and registers, enough to verify from), `design_review.rst`, `testbench.rst`, `integration.rst` |
| `rtl/` | The RTL, one module per file, frozen for steppings A and B |
| `rtl_lc/`, `design_lc.json` | The derivative's RTL files that differ from `rtl/`, and its design description |
| `rtl_lc_fast/`, `design_lc_fast.json` | The speed grade's RTL files that differ from the derivative's, and its design description |
| `eco/` | Stepping C's patch to the RTL and its design description; A1's patches to the RTL and the bench, and its design description |
| `tb/`, `tests/cases/` | The self-checking testbench, its pending list of open items, its case data, generated by `model/gen_cases.py`, and the planted faults |
| `model/` | The reference model |
| `constraints/` | One SDC per mode (`func`, `shift`) for each revision; revision B's read revision A's and tighten them, and the speed grade's stand alone at 6.734 ns |
| `flow/` | One script per stage, with `settings.tcl`; the `eco_` scripts are revision B's, the `eco_c_` scripts revision C's, `settings_lc.tcl`, `settings_lc_b.tcl` and `spare_cells.tcl` the derivative's, the `eco_lc_a1_` scripts A1's, and `settings_lc_fast.tcl` the speed grade's |
| `checks/` | The project's own checks of what sign-off does not measure |
| `signoff/` | The sign-off configuration of each revision, of the derivative, of A1 and of the speed grade, and their locked limits |
| `runs/` | The run table and the records of the runs that decided something |
