Release 1.1
===========

Release 1.1 is commit ``55f2105``; the commits after it on main change only documents. It changes no design, constraint or layout script: one clean build of it (a fresh clone next to the locked limits, an empty build folder, ``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff`` and the hand-off checks) rebuilt netlists, routed DEFs and GDS equal to release 1.0's (``make same-design``: 7 of 7 files equal to ``runs/release_1.0.sha256``), and every layout figure of `release 1.0 <release_1_0.rst>`__ stands.

- The bench drives the candidate and cost channels as independent sources, and a new case (``cost_beside_last``) offers every cost beside its CU's last word. A planted fault (``tests/cases/cost_before_last.patch``) is listed in the sign-off configuration.
- ``make handoff`` also writes a scan-shift timing view at each corner for both revisions. ``make view-compare`` holds all 12 views to the block's own port timing: every one agrees within 4 ps. The integration notes give the arrivals of ``scan_en`` and ``test_mode`` at their loads, and the measured pessimism of the hand-off SDCs (up to 103 ps on the reference-set outputs at the slow corner, not the 35 ps stated before).
- The outline goal in the limits files now holds the re-frozen outline (at most 2,716,000 um2); the die is 2,715,825 um2.

**Not signed off.** The clean run ended ``SIGNOFF OPEN kosciuszko: 25 passed; open: bench, coverage, mutants, gatesim, faults`` and ``SIGNOFF OPEN kosciuszko_b: 26 passed; open: bench, coverage, mutants, gatesim``. Every project check passed. ``signoff run --release`` was not run, because its bars allow nothing open. The new bench finds two faults in release 1.0's RTL, in the port readies of ``qt_walk``, and the RTL is frozen for this release, so they stand in ``signoff/pending``:

- The block accepts a cost while its CU's last candidate word still waits, because ``cost_ready`` stays high through the candidate phase (three ``backpressure`` runs fail, on the RTL and on both netlists). This is the case of design review A2-2.
- A cost transferred on the same edge as its CU's last word has the chain's first word written 8 edges later, against the limit of 7 (the ``nested`` run, case ``cost_beside_last``, stops on the RTL assertion).

While runs fail, sign-off cannot judge coverage, mutants or the planted fault. On a copy with the proposed one-line port fix (testbench notes of release 1.1) all twelve runs pass, coverage is 99.364% of lines and 99.296% of branches, 30 of 30 and 20 of 20 mutants are caught, and the planted fault fails the bench. No run reaches the merge's port hold (A1-3). The layout figures are those of `release 1.0 <release_1_0.rst>`__, which the rebuild reproduced.
