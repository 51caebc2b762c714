# Kosciuszko-MD

Kosciuszko-MD is the CU partition-decision neighbour stack of a single-channel 1080p60 HEVC encoder. For every 64x64 CTU it keeps each CU's unsplit candidate and context snapshot in ping-pong SRAM copies, compares the children's summed cost with their parent's and sends the final quadtree to the entropy coder. It is one flat block in IHP SG13G2 with ten single-port SRAMs (twelve in the derivative), clocked at 118 MHz.

Seven levels are built from this repository. Revision A and its long-life timing ECO B came first, and stepping C fixes an erratum of their west port. The low-cost derivative A0 has C's function on a die 11% smaller, A1 is its metal stepping with an `ID` of its own, the speed grade runs A1's function at 148.5 MHz, and the low-power grade runs it at 118 MHz with clock gates, in A0's place and at 19.51 mW against A0's 28.73 mW. Every level is built from the frozen RTL with one mend of its register side, which refuses a `COMMIT` write while it sees the core in reset, takes the core reset into its own clock through a synchronizer wrapper before it clears anything that the read data loads from, and keeps `STATUS.idle` high around a take ([Interface](doc/interface.rst), Resets).

![Low-power grade: six SRAM pairs in the east column, the logic region to their west](doc/layout_small.png)

The picture shows the low-power grade's routed layout. `make lc-lp-final` drew the original, `doc/layout_lc_lp.png`, and the small copy is scaled from it by the command given in [Building and checking](doc/build.rst).

## Targets and results

Every figure below comes from the clean builds of release 1.9 (commit `06a8f3f`), which laid every level out again from the RTL whose core reset enters `pclk` through a synchronizer wrapper. The speed grade's come from a build of `06a8f3f`, whose routed ECO of that level keeps an antenna margin; the other six levels' come from a build of `17e0f18` and its `make signoff SIGNOFF_FLAGS=--record`, whose layout files equal `06a8f3f`'s (`make same-design`). Setup slack is taken at the slow corner with 250 ps of uncertainty and 5% OCV, hold slack at the fast corner with 40 ps of uncertainty for A and 60 ps for the others, and both must not be negative. Power is the workload run at the typical corner.

| Level | Clock | Setup / hold slack | Power (target) | Die area, um2 (limit) | Verdict | Run |
|---|---|---|---|---|---|---|
| `kosciuszko` (A) | 8.474 ns (118 MHz) | +1.021 / +0.027 ns | 32.08 mW (none) | 2,715,825 (2,716,000) | SIGNOFF OPEN, 25 passed | release 1.9, `17e0f18` |
| `kosciuszko_b` (B) | 8.474 ns | +1.020 / +0.078 ns | 32.09 mW (none) | 2,715,825 (2,716,000) | SIGNOFF OPEN, 26 passed | release 1.9, `17e0f18` |
| `kosciuszko_c` (C) | 8.474 ns | +1.020 / +0.078 ns | 32.09 mW (none) | 2,715,825 (2,716,000) | SIGNOFF PASS, 31 passed | release 1.9, `17e0f18` |
| `kosciuszko_lc` (A0) | 8.474 ns | +0.917 / +0.073 ns | 28.73 mW (none) | 2,406,939 (2,407,000) | SIGNOFF PASS, 30 passed | release 1.9, `17e0f18` |
| `kosciuszko_lc_a1` (A1) | 8.474 ns | +0.917 / +0.073 ns | 28.73 mW (A0's) | 2,406,939 (2,407,000) | SIGNOFF PASS, 31 passed | release 1.9, `17e0f18` |
| `kosciuszko_lc_fast` | 6.734 ns (148.5 MHz) | +0.220 / +0.039 ns | 35.17 mW (36.07 mW) | 2,440,615 (2,444,000) | SIGNOFF PASS, 31 passed | release 1.9, `06a8f3f` |
| `kosciuszko_lc_lp` | 8.474 ns | +0.857 / +0.038 ns | 19.51 mW (26.4 mW) | 2,406,939 (2,407,000) | SIGNOFF PASS, 31 passed | release 1.9, `17e0f18` |

The low-power grade keeps A0's outline and starts at 55.0% of its core (55.4% with the mouth blockages), under the 56% ceiling that holds a level in another level's outline. Every level ran release 1.8's testbench, which checks the register side's windows after `rst_n`, the refused `COMMIT` writes and `STATUS` around a take in every run of the registers ([Testbench](doc/testbench.rst)). Only SIGNOFF PASS is signed off. The notes of each release give its full table of targets, its records and its bad inputs ([Releases](doc/releases/index.rst)). No script or patch of an ECO fell out of use: stepping B's timing ECO, stepping C's functional ECO and A1's metal ECO all run on the new layouts of A and A0 at `06a8f3f`, stepping B's with a mend for cells at a row's end ([Layouts with the core reset's pclk synchronizer in a wrapper](runs/sync_wrapper.rst)). The manifests of earlier releases in `runs/` describe their layouts, which the commits of those releases rebuild.

## Open items

- Steppings A and B are not signed off. They accept a cost while its CU's last candidate word still waits, which `tb/pending` lists and stepping C fixes ([release 1.2](doc/releases/release_1_2.rst)).
- Revision A and A0 keep the cores frozen with their RTL, and with the mended RTL they start at 0.5603 of them, over the requirements' 56% by 740 and 585 um2 of cells. Sized afresh, each core would grow by a site and both dies would pass their limits ([Layouts of the mended RTL](runs/mended_rtl.rst)).
- Every layout starts detailed routing with global-route overflow, against the rule to start it only without: the router counts 871 tracks on A, 1,662 on A0, 2,519 on the speed grade and 2,107 on the low-power grade (the channel-mouth check counts 1,771 on A0 and 1,555 on the low-power grade). The router ended each with no violation.
- A1's timing views differ from A0's on 605 of 2,779 arc tables at the slow corner, by up to 295 ps on APB setup arcs, and two `scan_out[0]` transition tables of the typical views differ in size, so `make view-diff-lc-a1` fails, though sign-off finds the same worst slacks on both. The cause was not traced ([release 1.9](doc/releases/release_1_9.rst), Hand-off).
- Only the speed grade's routed ECO keeps an antenna margin after detailed routing. The router's antenna check and sign-off's split a net's wire among layers differently, by a few percent of the ratio; the other levels passed sign-off's antenna item in release 1.9's build without that margin ([Layouts with the core reset's pclk synchronizer in a wrapper](runs/sync_wrapper.rst), Speed grade's antennas).
- The speed grade is not a drop-in for A0, because its core is 19.2 um wider and its pins stand at other positions.
- Steppings A, B, C and A0 read `ID` 0x4B4D_0100, an erratum of the released parts.
- A0 and A1 keep 550 hold buffers (0.59% of cell area, under the 8% limit, in `make signoff`'s checks of release 1.9's build), which were not set against need one by one.
- No run reaches the merge's port hold (design review A1-3), and no proof shows it unreachable, so a fault in it would pass the bench. The interface's bound on the stop after the last cost rests on the same finding.
- The bench checks the snapshot registers loosely at answer edges 1 to 3 after `rst_n` falls (the old snapshot, the defaults or 0 are all taken), does not check the running and idle bits of the first snapshot after a release, and finds the position fault of a take in 4 or 5 of its 40 takes at the end of a CTU. The two crossing bounds of the interface hold one edge for metastability that no simulation shows.
- The reset-domain check finds synchronizers by their wrappers and first stages by name. It passes a crossing that a `sync_bit` of the source's clock qualifies without judging whether the data is held while that `sync_bit` reports it, and its reset rule judges registers without a reset only as sources.
- The items carried over from earlier releases stand as listed in the release 1.9 notes. The DRC density rules and the grid's feed points against the chip's real TopMetal2 were not run, and no chip has read the views.

## Building and testing

`.ci/run` installs the packages and calls `make check-tools ci`. `make ci` is the test command: it runs the sign-off command's RTL checks of every level, the layouts of A, A0 and both grades to placement with sign-off's early check, and the project's own checks with their bad inputs. `make signoff` rebuilds every level from a clean checkout to GDS, ECOs included, and runs the whole sign-off and the project's checks. `make handoff` writes the views for chip integration. [Building and checking](doc/build.rst) lists every target, the CI steps, the bad inputs and the folders.

The repository needs the machine's `signoff` command, which is the project's sign-off, the IHP SG13G2 PDK at `$PDK_ROOT` and the OpenROAD flow scripts at `$FLOW_HOME`. The team's synthesis, layout, simulation and equivalence tools, with their versions and the steps each one runs, are given in [tools/README.rst](tools/README.rst), and everything that names them is kept under `tools/`.

## Documents

- [Design plan](doc/plan.rst): the specification, with the floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers, APB timing, resets and test mode
- [Integration notes](doc/integration.rst): port timing, power and hand-off views
- [Testbench](doc/testbench.rst) and [Design review](doc/design_review.rst)
- [Runs](runs/README.rst): the run table and the records of the runs that decided something
- [Releases](doc/releases/index.rst): the notes of releases 1.0 to 1.9
