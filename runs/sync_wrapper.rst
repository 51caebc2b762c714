Layouts with the core reset's pclk synchronizer in a wrapper
============================================================

Release 1.8's register side took the core reset from its ``pclk`` reset synchronizer through two
flip-flops written in ``apb_regs``' own body, ``core_run_meta_q`` and ``core_run_q``. They were the
only synchronizer stages outside ``sync_bit`` and ``reset_sync``. The flow finds a synchronizer's
first stage by its name (``sync_first_stage`` is ``meta_q``), so the scan stitch did not pair them
and nothing kept the ``pclk`` chain from ending on the first, and ``checks/reset_domains.py`` did not
know them as a synchronizer either. They are now ``u_apb.u_core_run_sync``, a ``sync_bit`` whose
clear is tied inactive: the same two flip-flops without reset, so the windows at the ports do not
change. The frozen levels take the change in ``eco/core_reset_status.patch``; the speed and
low-power grades in their own ``apb_regs.sv``.

Check
-----

``make reset-domains`` now also requires that every register, with or without reset, that takes
data from another clock, from a reset synchronizer's output or from a reset pin be a
synchronizer wrapper's first stage, unless, for data from another clock, a ``sync_bit`` output of
its own clock whose input comes from the source's clock also feeds it. Every level's RTL passes
with 9 first stages. ``make reset-domains-inline-bad`` runs it on two bad inputs, both caught:

.. code-block:: text

   FAIL reset domains: u_apb.core_run_meta_q takes data from u_rst_core_apb (asserted asynchronously) and is not the first stage of a synchronizer wrapper
   FAIL reset domains: u_apb.commit_request_q takes data from u_apb.commit_ack_q (clocked by clk) and is not the first stage of a synchronizer wrapper

The first is release 1.8's RTL (``tests/cases/core_run_inline.patch``), the second reads the commit
acknowledge in ``pclk`` without its synchronizer (``tests/cases/commit_ack_unsynced.patch``).

Layout runs
-----------

Every level was laid out again from the new RTL with release 1.8's flow, in the development build
(``make final eco eco-c``, ``lc-final``, ``eco-lc-a1``, ``lc-fast-final``, ``lc-lp-final``). One
cause came up.

Stepping B's ECO stopped in its placement check (``DPL-0033``, ``rebuffer9927`` not placed in its
row). Hold repair had widened ``rebuffer9927``, a ``sg13g2_buf_1`` of revision A whose right edge
is its row's end (x = 687.36 um); the script put the cell back in its place, where the new size
stood past the row, and its test for room looked only at neighbours. ``flow/eco_repair.tcl`` now
also judges room against the row's extent, and such a cell takes its old size back like one that
would overlap a neighbour. The run again held ``rebuffer9927`` at its old size and ended with 94
cells added and 5 resized, and no router violation.

The scan stitch pairs the new synchronizer on every level: in each final netlist the scan input of
``u_apb.u_core_run_sync.sync_q`` comes from ``u_apb.u_core_run_sync.meta_q``. The ``pclk`` chain
keeps 166 flops. A1's map tapped the ID term at ``net6799`` and used four spare cells of cluster 2,
as before. The cells after scan are the same as in release 1.8 (A 848,618 um2, A0 576,783 um2), so
revision A and A0 still start at 0.5603 of their frozen cores.

Figures of the flow's own extraction (slow corner for setup, fast for hold, functional mode):

=================  ==========  =======  ============  ===========  ==============  ==============
Level              Die, um2    Start    Setup (ns)    Hold (ns)    Overflow, GRT   Mouths, check
=================  ==========  =======  ============  ===========  ==============  ==============
A                  2,715,825   0.5603   +0.956        +0.026       871             \-
B (ECO)            2,715,825   \-       +0.956        +0.079       \-              \-
C (ECO)            2,715,825   \-       +0.956        +0.079       \-              \-
A0                 2,406,939   0.5603   +0.810        +0.072       1,662           1,771
A1 (ECO)           2,406,939   \-       +0.810        +0.072       \-              \-
Speed grade        2,440,614   0.5679   +0.215        +0.037       2,519           \-
Low-power grade    2,406,939   0.5539   +0.767        +0.039       2,107           1,555
=================  ==========  =======  ============  ===========  ==============  ==============

The flow reports hold with its own uncertainty. "Overflow, GRT" is the global router's last count
before the stage's repairs (``GRT-9038``, tracks); "Mouths, check" is ``make lc-mouth-overflow`` and
``make lc-lp-mouth-overflow`` on the global-route databases (total of the layout). Every level still
starts detailed routing with overflow, and the router ended each with no violation. The layouts of
release 1.9's clean build equal these runs' files (``make same-design``: 11, 4 and 9 files equal to
the three manifests), and their flow reports give the same slacks and overflow. The sign-off
figures are those of that build (Releases, release 1.9).

Speed grade's antennas
----------------------

In the clean build of ``17e0f18`` the speed grade's sign-off failed its antenna item on one net,
``net19085``, the SRAM address net to ``u_lb_pix.u_macro`` ``A_ADDR[3]``: a cumulative Metal3 ratio
of 203.35 against 200. The router's own check of the same DEF gives that net 197.05, because it
counts the net's wire on Metal3 alone where sign-off's check splits it between Metal2 and Metal3,
and the flow keeps its 10% margin below the ratios at global routing only. The run was stopped after
that verdict.

``flow/eco_route.tcl`` now bridges, with metal alone, every net within that margin of a ratio
where the settings ask (``eco_antenna_bridges``), and the speed grade's settings ask. The routed ECO
bridged 35 nets and ended with no router violation, and sign-off's antenna item passed on it
(``--only antenna`` in the development build). The flow's slack stayed +0.215 / +0.037 ns. The
speed grade's DEF and GDS changed and its netlist did not; every other level leaves the step off,
and its files equal the digests of ``17e0f18``'s build. The other layouts keep no antenna margin
after detailed routing and passed sign-off's antenna item in release 1.9's build.

