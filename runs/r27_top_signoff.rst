====================================================
r27: top with the branch delay and single trunk vias
====================================================

Run r27 is the top of commit b2b2546 on the same views of run r24's quad
as run r25. It takes the two fixes that r25 called for: the top's raster
branch asks 1.35 ns behind the quads' clock pins in place of 1.75 ns, and
the trunk drawer draws each via once. The top was rebuilt from its
floorplan (``make top-gds``), signed off with ``signoff run --record`` on
12 jobs, and the project's own checks ran on it.

Flow
====

::

    Branch clk_raster: 0 delay cells, own registers 1.298 ns behind the quads' clock pins at slow, 1.35 ns wanted
    8_global_route: setup WNS -0.334 ns, TNS -1.523 ns
    8_global_route_repaired: setup WNS 0.143 ns, TNS 0.000 ns
    [INFO DRT-0267] cpu time = 01:27:16, elapsed time = 00:25:33, memory = 1949.32 (MB), peak = 2331.17 (MB)
    [INFO ANT-0002] Found 1 net violations.   ...   Found 0 net violations.
    9_eco_before: fast corner, setup WNS 2.710 ns, hold WNS 0.019 ns
    final: clk_raster at slow, quad pins 1.392 to 1.425 ns, own registers 2.593 to 3.033 ns (mean 2.881)

The tree stage needs no delay cell on the raster branch now. Detailed
routing took 26 minutes (r25: 47).

Sign-off
========

The first run, with r25's pending rows, failed only on the rows that no
longer had anything to hold::

    SIGNOFF FAIL dcr_top (not signed off): 28 passed; failed: routing; open: levels
    fail pending/*: nothing fails under the pending row dcr_top:routing: remove the row
    fail dcr_quad: build/signoff/dcr_quad/report.json says OPEN [open: the quad has no passing sign-off run (run r24: open on slack)]

The routing check passes with single vias at the taps, so the row is
removed. Run again with the pending list of this commit::

    SIGNOFF OPEN dcr_top (not signed off): 29 passed; open: levels
    pass setup/func/slow_1p08V_125C: 0.24245 ns, u_drain.g_quad[2].u_receive.read_pointer[0]_reg/Q to u_output.col_data[128]_reg/D
    pass hold/func/fast_1p32V_m40C: 0.018637 ns, u_drain.g_quad[0].u_receive.read_pointer[1]_reg/Q to u_snapshot.copy_consumed[24]_reg/SCD
    pass capacitance/func/slow_1p08V_125C: 0 pins over; worst place1701/X 282.5 fF (at most 300)
    pass drop/VDD: 0.091417 % (at most 1)

Every check of the top passes except ``levels``, which waits on the quad.

Own checks
==========

::

    PASS  setup       func fast: WNS 2.663 ns      shift slow: WNS 0.756 ns      shift fast: WNS 2.700 ns
    FAIL  setup       func slow: WNS -0.333 ns, TNS -38.914 ns
    PASS  hold        func slow: WNS 0.106 ns      func fast: WNS 0.010 ns
    PASS  insertion   func slow: 3.308 ns at u_quad1/u_column_queue.column_word[50]_reg/CLK, at most 5.1 ns
    PASS  skew        func slow: 0.628 ns, earliest 2.679 ns at u_snapshot.copy_cycles[12]_reg/CLK, at most 0.7 ns
    PASS  clock_trunk           0  wire segments below Metal4 on 27 trunk nets from clk_acq, clk_raster, clk_reg
    PASS  padding               0  neighbours within one site of the 3347 cells with 5 or more signal pins
    PASS  reserved_tracks       0  of 9080 Metal5 shapes within 0.31 um of a track every 1.68 um
    scan_shift.sh: PASS, 20 chains, longest 1244 flip-flops
    FAIL  utilization    dcr_quad 53.46 %: 23118 cells of 394273 um2 on 737452 um2 of core less 4 macros and halos

Flat setup misses only inside the quads, as in r25. The following table
compares the two top runs.

=============================  ==========  ==========
figure                         r25         r27
=============================  ==========  ==========
top setup at slow, sign-off    +0.218 ns   +0.242 ns
top hold, worst corner         +0.015 ns   +0.019 ns
routing check                  2 cuts      pass
raster insertion, flat         3.662 ns    3.308 ns
raster skew, flat              0.888 ns    0.628 ns
detailed routing               47 min      26 min
=============================  ==========  ==========

Whole sign-off
==============

``make signoff`` on the kept build folder (commit 5caa8da) found every
stage and both sign-off runs current, so it ran the own checks and gave::

    PASS  check-rules, check-rules-defects, top-check-rules, check-outline-defect,
          top-check-pin-order, top-check-pin-order-defect, flat-timing-defect,
          scan-shift, scan-shift-defect, close-latency
    FAIL  check-outline      utilization dcr_quad 53.46 %, target 52 % within 1 point
    FAIL  flat-timing        setup -0.333 ns at slow in func mode
    dcr_quad: SIGNOFF OPEN dcr_quad (not signed off): 28 passed; open: slack
    dcr_top: SIGNOFF OPEN dcr_top (not signed off): 29 passed; open: levels
    2 of 12 own checks failed; 2 of 2 levels not signed off

Layout
======

.. image:: img/r27_top_final.png

Not checked
===========

The top has not run on a quad that passes sign-off, so ``levels`` stays
open and the flat setup miss is the quad's.
