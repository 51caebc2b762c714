# Kosciuszko-MD

Kosciuszko-MD is the CU partition-decision neighbour stack of a single-channel 1080p60 HEVC encoder. For every 64x64 CTU it hands the RDO engines a reference set for each CU, keeps each CU's unsplit candidate and its context snapshot in ping-pong SRAM copies, compares the children's summed cost with their parent's, keeps the winner's border state and sends one decision word with the final quadtree to the entropy coder. It is one flat block in IHP SG13G2 at 118 MHz, with ten single-port SRAMs and 34,756 cells after scan. Two revisions ship: A, and B, a timing ECO on A's routed layout for a long-life grade (60 ps of hold uncertainty, 0.75 ns of transition).

![Routed layout: the SRAM column of five facing pairs against the east edge, the logic region to its west](doc/layout.png)

## Release 1.1

Release 1.1 is commit `55f2105`; the commits after it on main change only documents. It changes no design, constraint or layout script: one clean build of it (a fresh clone next to the locked limits, an empty build folder, `make signoff SIGNOFF_FLAGS=--record`, then `make handoff` and the hand-off checks) rebuilt netlists, routed DEFs and GDS equal to release 1.0's (`make same-design`: 7 of 7 files equal to `runs/release_1.0.sha256`), and every layout figure below stands.

- The bench drives the candidate and cost channels as independent sources, and a new case (`cost_beside_last`) offers every cost beside its CU's last word. A planted fault (`tests/cases/cost_before_last.patch`) is listed in the sign-off configuration.
- `make handoff` also writes a scan-shift timing view at each corner for both revisions. `make view-compare` holds all 12 views to the block's own port timing: every one agrees within 4 ps. The integration notes give the arrivals of `scan_en` and `test_mode` at their loads, and the measured pessimism of the hand-off SDCs (up to 103 ps on the reference-set outputs at the slow corner, not the 35 ps stated before).
- The outline goal in the limits files now holds the re-frozen outline (at most 2,716,000 um2); the die is 2,715,825 um2.

**Not signed off.** The clean run ended `SIGNOFF OPEN kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim, faults` and `SIGNOFF OPEN kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim`. Every project check passed. `signoff run --release` was not run, because its bars allow nothing open. The new bench finds two faults in release 1.0's RTL, in the port readies of `qt_walk`, and the RTL is frozen for this release, so they stand in `signoff/pending`:

- The block accepts a cost while its CU's last candidate word still waits, because `cost_ready` stays high through the candidate phase (three `backpressure` runs fail, on the RTL and on both netlists). This is the case of design review A2-2.
- A cost transferred on the same edge as its CU's last word has the chain's first word written 8 edges later, against the limit of 7 (the `nested` run, case `cost_beside_last`, stops on the RTL assertion).

While runs fail, sign-off cannot judge coverage, mutants or the planted fault. On a copy with the proposed one-line port fix (`doc/testbench.rst`, Misses on release 1.0) all twelve runs pass, coverage is 99.364% of lines and 99.296% of branches, 30 of 30 and 20 of 20 mutants are caught, and the planted fault fails the bench. No run reaches the merge's port hold (A1-3). The figures below are release 1.0's, which the rebuild reproduced.

## Targets and results

All figures come from one clean build of commit `e06ede4`: a fresh clone next to the locked limits, an empty build folder, and `make signoff SIGNOFF_FLAGS=--record`, which rebuilt revision A to GDS, applied the ECO, ran the whole sign-off on `kosciuszko` and `kosciuszko_b` and the project's checks on both. Later commits changed only documents and records. `runs/signoff.csv` holds the run's figures, `runs/closure.rst` and `runs/eco.rst` its records.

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
- Known gaps in the verification (release 1.1): no run reaches the merge's port hold (A1-3), and the A2-2 case is now reached and fails, as stated under Release 1.1.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: sign-off's lock, design, bench, mutant and coverage checks; the flow through global placement and scan stitching; equivalence of that netlist with the RTL; sign-off's early check on the placed design; the floorplan and scan check and its bad-input case; stepping B's lock and design checks and the bad inputs of its ECO checks |
| `make final` | Synthesis to routed layout, GDS, picture and final timing reports in `build/flow/` |
| `make eco` | Stepping B's ECO on a copy of the routed layout, with its GDS and final timing reports in `build/flow_b/` |
| `make signoff` | `make final` and `make eco`, the whole sign-off run of each revision, then the project's own checks on both (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | The views for chip integration of each revision in `build/handoff/a/` and `build/handoff/b/` (GDS, LEF, Liberty of each mode at three corners, netlist, SPEF, SDC of each mode for each corner, pin order); `make view-compare sdc-pessimism mode-pin-arrivals` check and measure them |
| `make -f model/model.mk cases model-check` | Regenerates the bench's case data from the reference model and runs the model's self-test |

The repository needs the machine's `signoff` command, which is the project's sign-off, and the design tools listed in `tools/README.rst` together with the IHP SG13G2 PDK and OpenROAD flow scripts at `$PDK_ROOT` and `$FLOW_HOME`. Everything that names a particular tool lives in `tools/`. `build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification: units, memories, floorplan, clocking and budgets), `interface.rst` (ports and registers, enough to verify from), `design_review.rst`, `testbench.rst`, `integration.rst` |
| `rtl/` | The RTL, one module per file |
| `tb/`, `tests/cases/` | The self-checking testbench and its case data, generated by `model/gen_cases.py` |
| `model/` | The reference model |
| `constraints/` | One SDC per mode (`func`, `shift`) for each revision; revision B's read revision A's and tighten them |
| `flow/` | One script per stage, with `settings.tcl`; the `eco_` scripts are revision B's |
| `checks/` | The project's own checks of what sign-off does not measure |
| `signoff/` | The sign-off configuration of each revision, their locked limits and the pending list |
| `runs/` | The run table and the records of the runs that decided something |
