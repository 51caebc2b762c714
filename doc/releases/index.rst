Releases
========

The notes of each release give the figures of one clean build of it and what stayed open. The latest notes carry the open items of earlier releases forward, so they hold the current list.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Adds
     - Signed off
   * - `1.9 <release_1_9.rst>`__
     - ``06a8f3f``
     - The register side's copy of the core reset in a synchronizer wrapper, which the scan stitch pairs and the reset-domain check requires; every level laid out again
     - C, A0, A1, both grades
   * - `1.8 <release_1_8.rst>`__
     - ``e6b99c5``
     - The register side refuses ``COMMIT`` in the core reset and takes that reset into ``pclk`` before it clears anything; ``STATUS.idle`` around a take; every level laid out again from the mended RTL on its frozen outline
     - C, A0, A1, both grades
   * - `1.7 <release_1_7.rst>`__
     - ``76f70a4``
     - Verification closure: the testbench checks APB timing, the windows after each reset and CTU-start outcomes on every level; the low-power grade's outline check as a drop-in
     - C, A0, A1, both grades
   * - `1.6 <release_1_6.rst>`__
     - ``5ac7147``
     - Low-power grade ``kosciuszko_lc_lp`` at 118 MHz in A0's place, 19.63 mW
     - C, A0, A1, both grades
   * - `1.5 <release_1_5.rst>`__
     - ``7f92fdb``
     - Speed grade ``kosciuszko_lc_fast`` at 148.5 MHz
     - C, A0, A1, speed grade
   * - `1.4 <release_1_4.rst>`__
     - ``8a99af5``
     - Metal stepping A1 (``kosciuszko_lc_a1``) of the derivative
     - C, A0, A1
   * - `1.3 <release_1_3.rst>`__
     - ``489957e``
     - Low-cost derivative A0 (``kosciuszko_lc``)
     - C, A0
   * - `1.2 <release_1_2.rst>`__
     - ``dc96500``
     - Stepping C (``kosciuszko_c``), the functional ECO for the west-port erratum
     - C
   * - `1.1 <release_1_1.rst>`__
     - ``55f2105``
     - Independent candidate and cost sources in the bench, scan-shift timing views
     - none
   * - `1.0 <release_1_0.rst>`__
     - ``e06ede4``
     - Revisions A (``kosciuszko``) and B (``kosciuszko_b``)
     - A, B
