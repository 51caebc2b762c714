# Kosciuszko-MD

Kosciuszko-MD is the CU partition-decision neighbour stack of a single-channel 1080p60 HEVC encoder. For every 64x64 CTU it keeps each CU's unsplit candidate and context snapshot in ping-pong SRAM copies, compares the children's summed cost with their parent's and sends the final quadtree to the entropy coder. It is one flat block in IHP SG13G2 with ten single-port SRAMs (twelve in the derivative), clocked at 118 MHz.

Seven levels are built from this repository. Revision A and its long-life timing ECO B came first, and stepping C fixes an erratum of their west port. The low-cost derivative A0 has C's function on a die 11% smaller, A1 is its metal stepping with an `ID` of its own, the speed grade runs A1's function at 148.5 MHz, and the low-power grade runs it at 118 MHz with clock gates, in A0's place and at 19.6 mW against A0's 28.7 mW.

![Low-power grade: six SRAM pairs in the east column, the logic region to their west](doc/layout_small.png)

The picture shows the low-power grade's routed layout. `make lc-lp-final` drew the original, `doc/layout_lc_lp.png`, and the small copy is scaled from it by the command given in [Building and checking](doc/build.rst).

## Targets and results

Every figure below comes from the clean build of release 1.7 (commit `76f70a4`), which ran `make signoff SIGNOFF_FLAGS=--record`; it rebuilt every level and wrote `runs/signoff.csv` unchanged from release 1.6. Release 1.7 changed the testbench and its checks, no design. Setup slack is taken at the slow corner with 250 ps of uncertainty and 5% OCV, hold slack at the fast corner with 40 ps of uncertainty for A and 60 ps for the others, and both must not be negative. Power is the workload run at the typical corner.

| Level | Clock | Setup / hold slack | Power (target) | Die area, um2 (limit) | Verdict | Run |
|---|---|---|---|---|---|---|
| `kosciuszko` (A) | 8.474 ns (118 MHz) | +0.883 / +0.092 ns | 32.07 mW (none) | 2,715,825 (2,716,000) | SIGNOFF OPEN, 25 passed | release 1.7, `76f70a4` |
| `kosciuszko_b` (B) | 8.474 ns | +0.883 / +0.072 ns | 32.07 mW (none) | 2,715,825 (2,716,000) | SIGNOFF OPEN, 26 passed | release 1.7, `76f70a4` |
| `kosciuszko_c` (C) | 8.474 ns | +0.883 / +0.072 ns | 32.08 mW (none) | 2,715,825 (2,716,000) | SIGNOFF PASS, 31 passed | release 1.7, `76f70a4` |
| `kosciuszko_lc` (A0) | 8.474 ns | +1.210 / +0.085 ns | 28.66 mW (none) | 2,406,939 (2,407,000) | SIGNOFF PASS, 30 passed | release 1.7, `76f70a4` |
| `kosciuszko_lc_a1` (A1) | 8.474 ns | +1.210 / +0.085 ns | 28.66 mW (A0's) | 2,406,939 (2,407,000) | SIGNOFF PASS, 31 passed | release 1.7, `76f70a4` |
| `kosciuszko_lc_fast` | 6.734 ns (148.5 MHz) | +0.162 / +0.086 ns | 34.29 mW (36.07 mW) | 2,439,773 (2,444,000) | SIGNOFF PASS, 31 passed | release 1.7, `76f70a4` |
| `kosciuszko_lc_lp` | 8.474 ns | +0.623 / +0.042 ns | 19.63 mW (26.4 mW) | 2,406,939 (2,407,000) | SIGNOFF PASS, 31 passed | release 1.7, `76f70a4` |

The low-power grade keeps A0's outline and starts at 54.8% of its core (55.2% with the mouth blockages), under the 56% ceiling that holds a level in another level's outline. Every level ran the testbench of release 1.7, which checks the interface's APB timing, the windows after each reset and the outcomes near a CTU start in every run ([Testbench](doc/testbench.rst)). Only SIGNOFF PASS is signed off. The notes of each release give its full table of targets, its records and its bad inputs ([Releases](doc/releases/index.rst)).

## Open items

- Steppings A and B are not signed off. They accept a cost while its CU's last candidate word still waits, which `tb/pending` lists and stepping C fixes ([release 1.2](doc/releases/release_1_2.rst)).
- Every derivative layout started detailed routing with global-route overflow, against the rule to start it only without: A0 and A1 1,195 tracks, the speed grade 1,559, the low-power grade 914. The router ended with no violation on each ([release 1.6](doc/releases/release_1_6.rst), Still open).
- The speed grade is not a drop-in for A0, because its core is 18.72 um wider and its pins stand at other positions.
- Steppings A, B, C and A0 read `ID` 0x4B4D_0100, an erratum of the released parts.
- A0 and A1 keep 997 hold buffers, of which 16 are needed on the final layout.
- No run reaches the merge's port hold (design review A1-3), and no proof shows it unreachable. A probe found no cycle of it in 498 runs on C and A0, and with the hold taken out of the walk every run still passes, so a fault in it would pass the bench.
- The items carried over from earlier releases stand as listed in the release 1.7 notes. The DRC density rules and the grid's feed points against the chip's real TopMetal2 were not run, and no chip has read the views.

## Building and testing

`.ci/run` installs the packages and calls `make check-tools ci`. `make ci` is the test command: it runs the sign-off command's RTL checks of every level, the layouts of A, A0 and both grades to placement with sign-off's early check, and the project's own checks with their bad inputs. `make signoff` rebuilds every level from a clean checkout to GDS, ECOs included, and runs the whole sign-off and the project's checks. `make handoff` writes the views for chip integration. [Building and checking](doc/build.rst) lists every target, the CI steps, the bad inputs and the folders.

The repository needs the machine's `signoff` command, which is the project's sign-off, the IHP SG13G2 PDK at `$PDK_ROOT` and the OpenROAD flow scripts at `$FLOW_HOME`. The team's synthesis, layout, simulation and equivalence tools, with their versions and the steps each one runs, are given in [tools/README.rst](tools/README.rst), and everything that names them is kept under `tools/`.

## Documents

- [Design plan](doc/plan.rst): the specification, with the floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers, APB timing, resets and test mode
- [Integration notes](doc/integration.rst): port timing, power and hand-off views
- [Testbench](doc/testbench.rst) and [Design review](doc/design_review.rst)
- [Runs](runs/README.rst): the run table and the records of the runs that decided something
- [Releases](doc/releases/index.rst): the notes of releases 1.0 to 1.7
