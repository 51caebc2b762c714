Runs
====

One row for each layout run that decided something. Setup is the worst slack at the slow corner
and hold at the fast corner, both in functional mode. Overflow is that of global routing, DRC the
router's markers after fill, and area the standard cells without fill. Stepping B's rows and the
margins row give hold with 60 ps of uncertainty.

=====================  ==============  ===========  ==========  =========  ========  =====  ============  ============================
Run                    Stage reached   Setup (ns)   TNS (ns)    Hold (ns)  Overflow  DRC    Area (mm2)    Record
=====================  ==============  ===========  ==========  =========  ========  =====  ============  ============================
Channels open          global route    \-           \-          \-         stopped   \-     \-            ``first_route.rst``
Channel limits         global route    \-           \-          \-         stopped   \-     \-            ``first_route.rst``
Limits at placement    sign-off        +1.01        0           +0.03      0         0      1.38          ``first_route.rst``
SRAM leaves at mouths  sign-off        +1.19        0           +0.04      0         0      1.38          ``first_route.rst``
Scan leaves buf_4      sign-off        +1.29        0           +0.09      0         0      1.40          ``first_route.rst``
Frozen RTL             sign-off        +0.98        0           +0.05      0         0      1.18          ``frozen.rst``
Stepping B ECO trial   timing, frozen  +0.97        0           +0.03      \-        0      1.18          ``eco.rst``
Stepping B margins     timing          +1.44        0           +0.08      0         0      1.19          ``margins.rst``
Re-frozen RTL          sign-off        +0.88        0           +0.09      0         0      0.98          ``closure.rst``
Stepping B re-frozen   sign-off        +0.88        0           +0.07      \-        0      0.98          ``eco.rst``
Hand-off views         hand-off        \-           \-          \-         \-        \-     \-            ``views.rst``
Stepping C ECO         sign-off        +0.88        0           +0.07      \-        0      0.98          ``feco.rst``
Derivative trial A     global route    +1.10        0           +0.10      1,129     \-     \-            ``lc_floorplan.rst``
Derivative trial B     global route    +0.54        0           +0.10      8,975     \-     \-            ``lc_floorplan.rst``
Derivative first pass  sign-off        +1.21        0           +0.08      1,129     0      0.70          ``lc_first_pass.rst``
Trial A rerun          global route    +1.10        0           +0.10      1,129     \-     \-            ``lc_floorplan.rst``
Trial B rerun          global route    +0.54        0           +0.10      8,975     \-     \-            ``lc_floorplan.rst``
Derivative A1 ECO      sign-off        +1.21        0           +0.08      \-        0      0.70          ``lc_a1_eco.rst``
A0 at 6.734 ns         timing          -0.64        -93.69      +0.09      \-        \-     0.70          ``lc_fast_a0_timing.rst``
Fast trial t1          global route    +0.07        0           +0.09      1,479     \-     \-            ``lc_fast_layout.rst``
Fast trial t2          global route    -0.03        -0.14       +0.06      1,130     \-     \-            ``lc_fast_layout.rst``
Fast trial t3          global route    -0.16        -0.29       +0.04      1,208     \-     \-            ``lc_fast_layout.rst``
Fast first run         sign-off        +0.18        0           +0.05      1,487     0      0.70          ``lc_fast_layout.rst``
Fast second run        sign-off        +0.16        0           +0.09      1,559     0      0.70          ``lc_fast_layout.rst``
A0 power by group      power record    \-           \-          \-         \-        \-     \-            ``lc_lp_power.rst``
Low-power t1           global route    +0.76        0           +0.08      5,667     \-     \-            ``lc_lp_layout.rst``
Low-power t12          global route    +0.98        0           +0.07      914       \-     \-            ``lc_lp_layout.rst``
Low-power run          sign-off        +0.62        0           +0.04      914       0      0.66          ``lc_lp_layout.rst``
Mended, sized afresh   groups only     +0.66        0           +0.07      \-        \-     \-            ``mended_rtl.rst``
Mended A, release      sign-off        +1.31        0           +0.08      932       0      0.99          ``mended_rtl.rst``
Mended A0, release     sign-off        +1.36        0           +0.03      1,523     0      0.70          ``mended_rtl.rst``
Mended fast, release   sign-off        +0.15        0           +0.06      3,268     0      0.70          ``mended_rtl.rst``
Mended low-power       sign-off        +0.57        0           +0.03      1,336     0      0.66          ``mended_rtl.rst``
Core sync A, release   sign-off        +1.02        0           +0.03      871       0      0.98          ``sync_wrapper.rst``
Core sync A0, release  sign-off        +0.92        0           +0.07      1,662     0      0.69          ``sync_wrapper.rst``
Core sync fast, 1st    antenna fail    \-           \-          \-         2,519     \-     \-            ``sync_wrapper.rst``
Core sync fast         sign-off        +0.22        0           +0.04      2,519     0      0.70          ``sync_wrapper.rst``
Core sync low-power    sign-off        +0.86        0           +0.04      2,107     0      0.67          ``sync_wrapper.rst``
=====================  ==============  ===========  ==========  =========  ========  =====  ============  ============================
