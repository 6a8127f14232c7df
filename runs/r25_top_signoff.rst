==========================================================
r25: top on run r24's quad, with drawn trunks, to sign-off
==========================================================

Run r25 is the top of commit 2ade659 rebuilt from synthesis on the views
of run r24's routed quad, with the route stage's fitted wire values, setup
repair on the global routes and diodes at distant gates (all added since
run r16 and not yet through a whole top run), and the clock trunks drawn on Metal4 and Metal5 (run record
r23). It ran through ``make top-gds`` and ``make top-signoff`` (10 jobs),
and then the project's own checks.

Flow
====

::

    Quad diodes: 1018, 458 beside drivers of quad inputs and 560 beside gates on quad outputs
    Gate diodes: 1140 beside gates far from their drivers, 196 such gates without one on nets at the fanout limit
    8_global_route: setup WNS -0.374 ns, TNS -2.099 ns
    8_global_route_repaired: setup WNS 0.103 ns, TNS 0.000 ns
    [INFO DRT-0267] cpu time = 01:39:33, elapsed time = 00:46:55, memory = 1927.42 (MB), peak = 2331.68 (MB)
    (detailed routing, 0 violations)
    [INFO ANT-0002] Found 1 net violations.   ...   Found 0 net violations.
    9_eco_before: fast corner, setup WNS 2.576 ns, hold WNS -0.005 ns
    [INFO RSZ-0032] Inserted 3 hold buffers.
    Trunk layers: 27 nets, 0 wires off Metal4 and Metal5 {}, 0 unrouted {}

The antenna round that held a router worker for 20 to 40 minutes in runs
r12 and r16 had one net to repair here and took two minutes.

Sign-off
========

::

    SIGNOFF FAIL dcr_top (not signed off): 26 passed; failed: routing, slack, electrical; open: levels
    fail rules/Cut_Short/Via4: 2 in .../routing/violations.txt: clk_acq_tap_net at 1798.560 1778.700 um,
         clk_raster_tap_net at 1799.040 1786.260 um
    fail pending/*: nothing fails under the pending row dcr_top:electrical: remove the row
    fail pending/*: nothing fails under the pending row dcr_top:slack: remove the row
    pass setup/func/slow_1p08V_125C: 0.21774 ns, u_drain.g_quad[2].u_receive.read_pointer[0]_reg/Q to u_output.col_data[128]_reg/D
    pass hold/func/fast_1p32V_m40C: 0.01526 ns, u_quad1/status_data[7] to u_snapshot.copy_closed[39]_reg/D

Slack and the electrical checks pass (runs r13 and r14: -0.051 ns and two
drivers over 300 fF), so their pending rows are removed. DRC, LVS, antenna
and IR drop pass. The routing check found two cuts on the two trunk tap
nets: at each tap the trunk drawer placed the Via4 of the terminal's via
stack and the Via4 of the route's corner at one point, and the router's
checker reads the two equal cuts as a short. The drawer now draws each via
once. The top's ``levels`` check stays open while the quad has no passing
sign-off.

Own checks
==========

::

    PASS  clock_trunk           0  wire segments below Metal4 on 27 trunk nets from clk_acq, clk_raster, clk_reg
    PASS  padding               0  neighbours within one site of the 3347 cells with 5 or more signal pins
    PASS  reserved_tracks       0  of 9174 Metal5 shapes within 0.31 um of a track every 1.68 um
    scan_shift.sh: PASS, 20 chains, longest 1244 flip-flops
    FAIL  utilization    dcr_quad 53.46 %: 23118 cells of 394273 um2 on 737452 um2 of core less 4 macros and halos
    PASS  channels       u_quad0|u_quad1 30.24 um, u_quad1|u_quad2 30.24 um, u_quad2|u_quad3 30.24 um, at most 40.0 um

With run r24's quad, the manufacturability rule check now passes on both
routed databases. Flat timing first failed on the acquisition-reset
crossing inside each quad (setup -0.416 ns at the fast corner, hold
-0.258 ns at the slow one): the script read only the quad's
``bound_crossing`` lines with two arguments and left out the one with its
own 3.0 ns bound. It now reads the bound and fails on any line that it
cannot parse (seen failing on a copy of the constraints with a malformed
line). Run again::

    FAIL  setup       func slow: WNS -0.333 ns, TNS -38.915 ns
    PASS  hold        func slow: WNS 0.116 ns      func fast: WNS 0.010 ns
    PASS  insertion   func slow: 3.662 ns at u_output.g_entry[1].word[134]_reg/CLK, at most 5.1 ns
    FAIL  skew        func slow: 0.888 ns, earliest 2.775 ns at u_quad3/u_status.closed[8]_reg/CLK, at most 0.7 ns

Setup fails inside the quads, as in run r24. For the skew a probe of the
same session gave the raster registers' arrivals by level.

=========  =====  ========  ========  ========
level      count  earliest  median    latest
=========  =====  ========  ========  ========
u_quad0    2232   2.804 ns  3.015 ns  3.302 ns
top        2487   3.225 ns  3.524 ns  3.662 ns
=========  =====  ========  ========  ========

The tree stage had put the top's registers 1.814 ns behind the quads'
clock pins (1.75 ns asked); once extracted they lie about 0.5 ns later
than the quads' at the median. The top's branch delay now asks 1.35 ns,
which centres its range on the quads'. The interface paths have room for
the shift: in the same session the worst setup slack through the quads'
outputs is 4.82 ns and the worst hold slack through their inputs 1.65 ns.

=============================  ==========  ==========
figure                         r13/r14     r25
=============================  ==========  ==========
top setup at slow, sign-off    -0.051 ns   +0.218 ns
top hold, worst corner         +0.025 ns   +0.015 ns
drivers over the cap limit     2           0
trunk segments below Metal4    27          0
flat setup at slow             -0.515 ns   -0.333 ns
raster skew, flat              0.618 ns    0.888 ns
=============================  ==========  ==========

Layout
======

.. image:: img/r25_top_final.png

Not checked
===========

The branch delay and the single vias were not yet through a routed top
when this record was written. The top's hand-off views were not rebuilt
from this run.
