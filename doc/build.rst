Building and checking
=====================

The repository needs the machine's ``signoff`` command, which is the project's sign-off, and the design tools listed in `Tools <../tools/README.rst>`__ together with the IHP SG13G2 PDK and OpenROAD flow scripts at ``$PDK_ROOT`` and ``$FLOW_HOME``. Everything that names a particular tool lives in ``tools/``. ``build/`` may be a link to a folder elsewhere; every result is rebuilt from the committed files.

Continuous integration
----------------------

``.ci/run`` installs make, Perl and Python on a fresh machine and runs ``make check-tools ci``. ``make ci`` is the test command. It makes the copies of RTL and bench that both groups read, then runs two groups side by side in two makes: ``ci-signoff``, the sign-off command's RTL checks of every level, and ``ci-builds``, the layouts with the project's own checks. The sign-off group's output is kept in ``build/ci-signoff.log`` and printed at the end, and CI fails when either group fails. Together they run:

- sign-off's lock, design, bench, mutant and coverage checks
- the flow through global placement and scan stitching, equivalence of that netlist with the RTL, and sign-off's early check on the placed design
- the floorplan and scan check and its bad-input case
- stepping B's lock and design checks and the bad inputs of its ECO checks
- stepping C's patch applied, its lock, design, bench, mutant and coverage checks, and the bad input of its ECO count
- the derivative's lock, design, bench, mutant and coverage checks, its flow through detailed placement with the spare cells and sign-off's early check on it, its floorplan check, and the bad input of the power comparison
- A1's RTL and bench copies with their lock, design, bench, mutant and coverage checks, and the mask list on generated GDS pairs
- the speed grade's lock, design, bench, mutant and coverage checks on its bench copy, its flow through detailed placement with sign-off's early check, its area gate and floorplan checks with their bad inputs, the bad inputs of its power limit, and the proof of its λ recode and the check of its products with their bad inputs
- the reset-domain check of every level's RTL, and its bad input, revision A's frozen RTL
- the low-power grade's lock, design, bench, mutant and coverage checks on its bench copy, its flow through detailed placement with sign-off's early check, its area gate and floorplan checks with their bad inputs, the floorplan stage stopped by a missed area gate, and the proof of its clock gates against A1 with its planted faults on the proof and on the bench

``make ci`` runs three groups side by side: the sign-off command's RTL checks of the six earlier levels, the layouts with their own checks, and the low-power grade's RTL checks, proof and bench faults. On a fresh clone of ``c2130eb`` with an empty home and nothing else running, ``.ci/run`` passed in 14 min 0 s (`release 1.6 <releases/release_1_6.rst>`__). With release 1.7's bench, on a fresh clone of ``76f70a4`` while that release's hand-off checks ran beside it, it passed in 20 min 7 s. With release 1.8's bench and reset-domain check, on fresh clones of ``1c9bbe4`` and ``069571c`` while that release's build ran its sign-off beside it, it passed in 47 min 16 s and 48 min 35 s. With release 1.9's reset-domain rules, on a fresh clone of ``17e0f18`` with an empty environment, it passed in 45 min 41 s, and on fresh clones of ``7f22ce2`` and ``06a8f3f`` while release 1.9's sign-off runs shared the machine, in 50 min 18 s and 59 min 48 s. The bad inputs that need a routed layout or a sign-off run (``checks-lc-lp-bad``, ``lc-lp-drop-in-bad``, ``lc-lp-power-record-bad``, ``lc-lp-clock-channels-bad``) run in the release build, not in CI.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make rtl-mended``
     - The frozen RTL of ``rtl/`` and ``rtl_lc/`` with ``eco/core_reset_status.patch`` applied, in ``build/rtl_mended/``. Every make call makes it first, as an included file, and again when the RTL or the patch changes. Each level's description reads the files that the patch changes from this copy.
   * - ``make final``
     - Synthesis to routed layout, GDS, picture and final timing reports in ``build/flow/``
   * - ``make eco``
     - Stepping B's ECO on a copy of the routed layout, with its GDS and final timing reports in ``build/flow_b/``
   * - ``make rtl-c``, ``make eco-c``
     - Stepping C's RTL (the frozen RTL with ``eco/cost_ready.patch`` and ``eco/core_reset_status.patch``, in ``build/rtl_c/``), and its ECO on a copy of stepping B's routed layout, with its GDS, picture and final timing reports in ``build/flow_c/``
   * - ``make lc-place``, ``make lc-final``
     - The derivative's layout from synthesis, with its spare cells, to placement or to routed layout, GDS, picture and final timing reports in ``build/flow_lc_a/`` (``LC_ARRANGEMENT=b`` builds the other SRAM arrangement in ``build/flow_lc_b/``)
   * - ``make rtl-lc-a1``, ``make eco-lc-a1``
     - A1's RTL and bench (copies with the patches in ``eco/``, the mend among them, in ``build/rtl_lc_a1/``), and its metal-only ECO on A0's routed layout once A0 equals its digests of release 1.9, with its GDS, picture, final timing and changed-net reports in ``build/flow_lc_a1/``
   * - ``make lc-fast-route``, ``make lc-fast-final``
     - The speed grade's layout from synthesis with its area gate, to routed layout in ``build/flow_lc_fast/``, then stepping B's ECO stages on it, with its GDS, picture and final timing reports in ``build/flow_lc_fast_eco/``; ``make tb-lc-fast`` makes its bench copy in ``build/tb_lc_fast/``
   * - ``make lc-lp-route``, ``make lc-lp-final``
     - The low-power grade's layout from synthesis on A0's outline, with its area gate stopping the floorplan stage on a miss, to routed layout in ``build/flow_lc_lp/``, then stepping B's ECO stages with power recovery, with its GDS, picture and final timing reports in ``build/flow_lc_lp_eco/``; ``make tb-lc-lp`` makes its bench copy in ``build/tb_lc_lp/``, ``make lc-lp-proof`` proves its gated units against A1's, and ``make lc-lp-mouth-overflow lc-lp-clock-channels`` judge its global route
   * - ``make signoff``
     - ``make final``, ``make eco``, ``make eco-c``, ``make lc-final``, ``make eco-lc-a1``, ``make lc-fast-final`` and ``make lc-lp-final``, the whole sign-off run of each revision, the derivative, A1 and both grades (A1's after the derivative's, the speed grade's after C's, the low-power grade's after A's), then the project's own checks on all seven (``checks-lc`` includes the proofs of mutant 92 and the power against C, ``checks-lc-fast`` the area gate and the power limit, ``checks-lc-lp`` the area gate, the proof against A1 and the clock channels; ``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``)
   * - ``make handoff``
     - The views for chip integration of each revision in ``build/handoff/a/``, ``b/`` and ``c/``, and of the derivative in ``lc/`` (GDS, LEF, Liberty of each mode at three corners, netlist, SPEF, SDC of each mode for each corner, pin order, and the derivative's spare-cell list); ``make view-compare sdc-pessimism mode-pin-arrivals`` check and measure them, ``make view-diff-c handoff-c-same`` compare C's with B's, ``make view-diff-lc`` the derivative's with C's; A1's views, spare list and mask list are in ``lc_a1/``, and ``make view-diff-lc-a1`` compares them with A0's; the speed grade's views and spare list are in ``lc_fast/``, and ``make view-diff-lc-fast`` compares its arcs, outline and pins with A0's; the low-power grade's are in ``lc_lp/``, and ``make view-diff-lc-lp`` lists its changed arcs and holds its outline and pin places to A0's
   * - ``make same-design``
     - Holds every level to the digests of release 1.9 (``runs/release_1.9.sha256`` for A, B and C, ``runs/release_1.9_a0.sha256`` for A0, which A1's ECO gate reads alone, and ``runs/release_1.9_grades.sha256``). The manifests of earlier releases are kept as records of their layouts, which the commits of those releases rebuild.
   * - ``make reset-domains``
     - In each clock of every level's RTL, no register that one reset clears takes data from a register that another reset clears at once (the first stage of a synchronizer aside); and every register, with or without reset, that takes data from another clock, from a reset synchronizer's output or from a reset pin is the first stage (``meta_q``) of a ``sync_bit`` or ``reset_sync``, unless, for data from another clock, the output of a ``sync_bit`` of its own clock whose input comes from the source's clock also feeds it (a qualified crossing, whose held data is not judged). The RTL is elaborated by Yosys
   * - ``make lc-fast-a0-timing``
     - The released A0 timed at 6.734 ns with the speed grade's SDCs, every failing endpoint in a cause group
   * - ``make lc-mouth-overflow``
     - Global-route overflow at each channel mouth of the derivative's SRAM column
   * - ``make lc-lp-power-record``
     - A0's workload power by group beside the speed grade's, the register banks' load rates and the low-power grade's budget, from the sign-off runs of a build (``LP_POWER_FROM``)
   * - ``make bench-LEVEL``, ``make bench-q2``
     - The bench on one level's RTL (``a``, ``c``, ``lc``, ``lc_a1``, ``lc_fast``, ``lc_lp``) at its own ``clk`` period, with the level's expected ``ID``; review Q2's seven extra backpressure seeds on stepping C and the derivative's four levels (Testbench, Running)
   * - ``make spill-probe``, ``make merge-hold-probe``
     - The core reset run with a probe in the derivative's head queue, which fails unless the stall and the read-back are in force when ``rst_n`` falls; the count of cycles in which a word or cost waits on a port held by a merge, over the runs, the Q2 seeds and random cases, on stepping C and A0
   * - ``make lc-lp-outline-check``
     - The low-power grade's floorplan and routed layout on A0's outline exactly, and its start at most 0.560 of A0's core with the mouth blockages
   * - ``make -f model/model.mk cases model-check``
     - Regenerates the bench's case data from the reference model and runs the model's self-test

Bad inputs
----------

The project's own checks are shown to fail on bad inputs, kept in ``tests/cases/`` or generated, by targets ending in ``-bad``. Such a target passes only when its check fails on the bad input with the expected message. CI runs ``check-bad``, ``eco-changes-bad``, ``eco-fixed-bad``, ``eco-c-changes-bad``, ``power-lc-bad``, ``lc-fast-area-gate-bad``, ``power-lc-fast-bad``, ``lc-fast-recode-proof-bad``, ``lc-fast-products-bad``, ``lc-fast-recode-bench-bad``, ``mask-list-ci``, ``lc-lp-area-gate-bad``, ``lc-lp-area-gate-stop-bad``, ``lc-lp-check-bad``, ``lc-lp-proof-bad``, ``lc-lp-bench-bad``, ``reset-domains-bad`` and ``reset-domains-inline-bad``. The release build of release 1.6 also ran these after ``make handoff``, and each bad input was caught:

- ``checks-bad``, ``checks-b-bad``, ``checks-c-bad``, ``checks-lc-fast-bad``
- ``view-compare-bad``, ``view-diff-c-bad``, ``lef-compare-bad``, ``sdc-pessimism-fast-bad``
- ``same-design-bad``, ``mask-list-bad``, ``mask-list-ci``
- ``power-lc-bad``, ``power-lc-fast-bad``, ``lc-mouth-overflow-bad``, ``check-bad``, ``lc-check-bad``
- ``mutant-92-proof-bad``, ``mutant-92-proof-lc-bad``
- ``lc-fast-a0-timing-bad``, ``lc-fast-area-gate-bad``, ``lc-fast-recode-proof-bad``, ``lc-fast-products-bad``, ``lc-fast-recode-bench-bad``
- ``checks-lc-lp-bad``, ``lc-lp-drop-in-bad``, ``lc-lp-proof-bad``, ``lc-lp-bench-bad``, ``lc-lp-power-record-bad``

Release 1.7 adds ``lc-lp-outline-check-bad`` (within ``checks-lc-lp-bad``), ``bench-q2-bad``, ``spill-probe-bad`` and ``merge-hold-probe-bad``, which its release build ran after ``make handoff`` with the others. The bench's planted faults of the same release are declared to sign-off, which runs them in its fault check.

``same-design-bad`` alters the routed DEF of each of the six levels that have release digests, and each level's manifest must fail on its own DEF.

Layout pictures
---------------

``make lc-lp-final`` draws the low-power grade's routed layout as ``build/flow_lc_lp_eco/final.png``, and ``doc/layout_lc_lp.png`` is that picture from the release build of release 1.9. The other pictures in ``doc/`` are of earlier releases' layouts, such as ``doc/layout_lc_fast.png``, the speed grade's from release 1.5. The README shows a copy scaled to 400 pixels wide, ``doc/layout_small.png``, made from it with ImageMagick::

   convert doc/layout_lc_lp.png -resize 400x -strip doc/layout_small.png

The ``-strip`` option drops the time stamps, and two runs on the same picture gave identical files. The copy is made by hand and committed, and must be made again whenever the picture it is taken from changes.

Folders
-------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``doc/``
     - ``plan.rst`` (the specification: units, memories, floorplan, clocking and budgets), ``interface.rst`` (ports and registers, enough to verify from), ``design_review.rst``, ``testbench.rst``, ``integration.rst``, this page, and the notes of each release in ``releases/``
   * - ``rtl/``
     - The frozen RTL, one module per file. Every level reads it with the changed files taken from ``build/rtl_mended/``
   * - ``rtl_lc/``, ``design_lc.json``
     - The derivative's RTL files that differ from ``rtl/``, and its design description
   * - ``rtl_lc_fast/``, ``design_lc_fast.json``
     - The speed grade's RTL files that differ from the derivative's, and its design description
   * - ``rtl_lc_lp/``, ``design_lc_lp.json``
     - The low-power grade's RTL files that differ from the derivative's, and its design description
   * - ``eco/``
     - The mend of the register side's core reset and of ``STATUS.idle`` (``core_reset_status.patch``), which every level takes; stepping C's patch to the RTL and its design description; A1's patches to the RTL and the bench, and its design description
   * - ``tb/``, ``tests/cases/``
     - The self-checking testbench, its pending list of open items, its case data, generated by ``model/gen_cases.py``, and the planted faults
   * - ``model/``
     - The reference model
   * - ``constraints/``
     - One SDC per mode (``func``, ``shift``) for each revision; revision B's read revision A's and tighten them, and the speed grade's stand alone at 6.734 ns, the low-power grade's at 8.474 ns
   * - ``flow/``
     - One script per stage, with ``settings.tcl``; the ``eco_`` scripts are revision B's, the ``eco_c_`` scripts revision C's, ``settings_lc.tcl``, ``settings_lc_b.tcl`` and ``spare_cells.tcl`` the derivative's, the ``eco_lc_a1_`` scripts A1's, ``settings_lc_fast.tcl`` the speed grade's, and ``settings_lc_lp.tcl`` the low-power grade's
   * - ``checks/``
     - The project's own checks of what sign-off does not measure
   * - ``signoff/``
     - The sign-off configuration of each revision, of the derivative, of A1 and of both grades, and their locked limits
   * - ``runs/``
     - The run table and the records of the runs that decided something
