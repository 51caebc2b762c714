# Kosciuszko-MD

Kosciuszko-MD is the CU partition-decision neighbour stack of a single-channel 1080p60 HEVC encoder. For every 64x64 CTU it hands the RDO engines a reference set for each CU, keeps each CU's unsplit candidate in ping-pong SRAM copies, compares the children's summed cost with their parent's, keeps the winner's border state and sends one decision word with the final quadtree to the entropy coder. It is one flat block in IHP SG13G2 at 118 MHz, with ten single-port SRAMs and about 36,000 cells after synthesis.

![Routed layout: the SRAM column of five facing pairs against the east edge, the logic region to its west](doc/layout.png)

## Targets and results

The figures come from the whole sign-off run (`signoff run signoff/kosciuszko.toml --record`) on commit `c439479`, whose RTL, constraints and flow are those of the frozen design. Later commits changed only tests, documents and the checks. `runs/signoff.csv` holds that run's figures, and `runs/README.rst` the run table.

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C, 5% OCV, 250 ps) | 8.474 ns | setup slack +0.976 ns (func), +1.761 ns (shift) | sign-off slack |
| Hold, fast corner, 40 ps uncertainty | >= 0 | +0.047 ns in both modes | sign-off slack |
| Max transition on core nets | 1.0 ns | 0.856 ns worst (a scan-enable buffer input) | sign-off electrical |
| Port budgets (west 3.8, north 4.2, east 4.6, APB 8 of 20 ns) | met | met; port-register skew 0.081 ns | sign-off slack, clocks |
| Static IR drop per rail | 3% | 0.066% at 38.0 mW (feed points assume the chip's TopMetal2 pitch, `doc/integration.rst`) | sign-off ir |
| Hold buffers | < 8% of cell area | 0.46% | `make hold-buffers` |
| Decision latency, last child's cost to the winner's first word one depth up | 7 cycles | 6 at most (workload and nested cases) | `make decision-latency`, RTL assertion |
| Longest CTU period at 1080p60 (`ctu_cycles`) | 3,850 cycles | 3,600 | workload run |
| The block's own copy and fetch cycles (`copy_fetch_cycles`) | 1,600 cycles | **1,958, not met** | workload run |
| Cells after scan | about 32,000 (ceiling 64,000) | 36,270 synthesized; 51,725 placed cells with the clock tree, repair buffers and ties | sign-off size, placement |
| Utilization at the floorplan, aspect | 56%, at most 1.3 | 56.0%, 1.095 (core 1646.40 x 1803.06 um, die 1666.56 x 1825.74 um); 61.1% routed | `make outline-check`, sign-off placement |
| DRC (with the extra rules), LVS, antennas, router markers | none | 0, clean, 0, 0 | sign-off drc, lvs, antenna, routing |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.3% and 99.1%; 93% and 100% | sign-off coverage, mutants |

## Status

**Not signed off.** The whole run on `c439479` ended SIGNOFF FAIL with 27 checks passed and one failed item, `goals:bench_copy_fetch_cycles` (1,958 against 1,600). That item is now listed in `signoff/pending` with its cause (`runs/throughput.rst`), which makes the same run's verdict OPEN. The lock check was not applicable in that run because it ran from a second work tree without the locked files beside it; the normal checkout passes it in `make ci`.

- The RTL is frozen at commit `c439479` (see `doc/plan.rst`, Size and Floorplan, for the outline that 56% gives). A later RTL change needs a reason from a report, a review or a failing test; the copy and fetch figure above is such a reason.
- `REF_SETS` is 1, the value that comes nearest 32,000 cells after scan at the first synthesis (`runs/sizing.rst`).
- Stepping B (the timing ECO with 60 ps hold uncertainty and 0.75 ns transition) has not started. A trial of its limits on an earlier layout found no hold miss and four scan-enable pins over 0.75 ns (`runs/first_route.rst`); the trial was not repeated on the frozen layout.
- The start- and end-state registers (design review A1) changed the architecture after the review and have not yet been reviewed by reviewers outside the change.
- The bench runs in the two-state simulator as sign-off builds it and in four states in the project simulator (`tools/sim.mk`); all twelve runs pass in both.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: sign-off's lock, design, bench, mutant and coverage checks; the flow through global placement and scan stitching; equivalence of that netlist with the RTL; sign-off's early check on the placed design; the floorplan and scan check and its bad-input case |
| `make final` | Synthesis to routed layout, GDS, picture and final timing reports in `build/flow/` |
| `make signoff` | `make final`, the whole sign-off run, then the project's own checks |
| `make handoff` | The views for chip integration in `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, pin order) |
| `make -f model/model.mk cases model-check` | Regenerates the bench's case data from the reference model and runs the model's self-test |

The repository needs the machine's `signoff` command, which is the project's sign-off, and the design tools listed in `tools/README.rst` together with the IHP SG13G2 PDK and OpenROAD flow scripts at `$PDK_ROOT` and `$FLOW_HOME`. Everything that names a particular tool lives in `tools/`. `build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification: units, memories, floorplan, clocking and budgets), `interface.rst` (ports and registers, enough to verify from), `design_review.rst`, `testbench.rst`, `integration.rst` |
| `rtl/` | The RTL, one module per file |
| `tb/`, `tests/cases/` | The self-checking testbench and its case data, generated by `model/gen_cases.py` |
| `model/` | The reference model |
| `constraints/` | One SDC per mode (`func`, `shift`) |
| `flow/` | One script per stage, with `settings.tcl` |
| `checks/` | The project's own checks of what sign-off does not measure |
| `signoff/` | The sign-off configuration, its locked limits and the pending list |
| `runs/` | The run table and the records of the runs that decided something |
