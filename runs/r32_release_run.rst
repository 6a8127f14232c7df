=================================================
r32: release run 1.1, make signoff and --release
=================================================

Run r32 is one ``make signoff`` of commit e3d88fc from a fresh clone with
an empty build folder: both levels from synthesis to GDS, the quad's ECO
on sign-off's parasitics of its routed database, ``signoff run --record``
at both levels and the project's own checks. ``signoff run --release``
then ran at the quad and at the top on the same build, and ``make handoff
HANDOFF_RUN=r32`` built the views from it. The fixes that led here are in
run record r31.

Time
====

The make took 55 minutes 30 seconds of wall time on the 15-core machine
with the committed thread counts (``/usr/bin/time``; largest process
3.5 GB). Nothing else ran beside it::

    22:09  quad synthesis
    22:14  quad global route    Total 672336 195270 29.04% 0 / 0 / 0
    22:35  quad detailed route  19 minutes 50 seconds, 0 violations
    22:39  quad ECO             223 nets touched
    22:40  quad GDS, then the quad's sign-off beside the top's flow
    22:48  quad sign-off done
    22:55  top GDS
    23:02  top sign-off done, then the own checks
    23:05  make ends

Sign-off
========

::

    SIGNOFF PASS dcr_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dcr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    0 of 12 own checks failed; 0 of 2 levels not signed off

The worst slack of each level at the slow corner is listed below, as
sign-off reported it.

==========================  ==========================================================  ===========
level and check             path                                                        slack
==========================  ==========================================================  ===========
quad setup                  ``u_window.g_present[1].data_select[5]_reg`` to             +0.024 ns
                            ``u_merge.accumulator[64]_reg/D``
quad recovery               ``rst_raster_n`` to ``u_drain.capture_a[6]_reg/RESET_B``    +0.025 ns
quad hold (fast)            record inputs                                               +0.008 ns
top setup                   ``u_drain.g_quad[0].u_receive.read_pointer[0]_reg`` to      +0.314 ns
                            ``u_output.col_data[132]_reg/D``
top hold                    every corner                                                +0.030 ns
==========================  ==========================================================  ===========

The quad's ECO read setup -0.092 ns and fast-corner hold -0.040 ns before
its repair and +0.117 ns and +0.010 ns after it, by its own estimate.
Sign-off then read +0.024 ns, so the ECO's estimate of the nets it
changed was 0.09 ns optimistic on the worst path, within its 0.1 ns
setup margin. Run r31's ECO, without the estimate, had been 1.2 ns
optimistic on the reset branch it split.

The quad's mutant draw caught 28 of 30 (16 of 20 in control logic), the
top's 26 of 30 (19 of 20). Coverage was 99.5% of lines and 98.0% of
branches at the quad, 99.7% and 98.7% at the top. Static IR drop was
0.151% at the quad (limit 2%) and 0.091% at the top (limit 1%, fed over
all top straps). The top's power on the workload was 114.4 mW at the
typical corner, each quad counting 25.61 mW.

Own checks
==========

::

    PASS  utilization    dcr_quad 52.90 %: 21899 cells of 390081 um2 on 737452 um2
                         of core less 4 macros and halos, target 52 % within 1 point
    PASS  channels       u_quad0|u_quad1 30.24 um, u_quad1|u_quad2 30.24 um,
                         u_quad2|u_quad3 30.24 um, at most 40.0 um
    PASS  setup          func slow: WNS 0.060 ns;  shift slow: WNS 0.754 ns
    PASS  hold           func fast: WNS 0.007 ns;  shift fast: WNS 0.007 ns
    PASS  insertion      func slow: 3.490 ns at u_snapshot.copy_consumed[121]_reg/CLK, at most 5.1 ns
    PASS  skew           func slow: 0.640 ns, earliest 2.850 ns at
                         u_quad3/u_decoder.base_low[16]_reg/CLK, at most 0.7 ns
    PASS  clock_trunk    quad 0 and top 0 wire segments below Metal4
    PASS  padding        quad 0 of 5277 and top 0 of 3347 cells with a neighbour within one site
    PASS  reserved_tracks  quad 0 of 10898 and top 0 of 9210 Metal5 shapes near a reserved track
    scan_shift.sh: PASS, 4 chains, longest 785 flip-flops
    scan_shift.sh: PASS, 20 chains, longest 1244 flip-flops
    close latency worst 8 cycles

Each own check's test on a bad input failed as it must (rules, outline,
pin order, flat timing, scan shift).

The top's raster registers were balanced 1.635 ns behind the quads'
clock pins at the tree stage, where 1.55 ns was asked (one delay cell),
and the flat skew came out at 0.640 ns, with the earliest register now
in a quad and the latest in the top.

Release bars
============

``signoff run --release`` ran at the quad and then at the top, on the
build of the make above, each with 12 cores::

    SIGNOFF PASS dcr_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dcr_top: 31 passed; not applicable: frozen, rebuilt, faults

Both ``record`` items passed: every recorded figure of ``runs/signoff.csv``,
which the make's ``--record`` runs had written, was met again.

Hand-off
========

``make handoff HANDOFF_RUN=r32`` took 4 minutes 19 seconds and passed every
view check. Its manifest is ``r32_handoff_manifest.txt``. The manifest
notes uncommitted changes in the clone: the only one was
``runs/signoff.csv`` as the ``--record`` runs had written it, which is
committed with this record. The timing models matched the routed top
within 2.6 ps at the slow corner (``rec_armed``). ``make handoff-defects``
(1 minute 26 seconds) then showed each view check rejecting its bad
view::

    check_gds rejected the bad view on: quads fill
    check_lef rejected the bad view on: pins supplies reserved_tracks
    check_liberty rejected the bad view on: arcs setup hold output
    check_pin_order rejected the bad view on: north west
    check_pin_order_file rejected the bad view on: north
    check_rule_report rejected the bad view on: padding
    check_rule_report rejected the bad view on: reserved_tracks
    check_rule_report rejected the bad view on: design

.. image:: img/r32_top_final.png

The top's placement: the four quads along the north edge and the top's
logic in the south strip. The quad's placement is in
``img/r32_quad_final.png``.

Margins
=======

The quad passes setup by 24 ps and recovery by 25 ps at the slow corner,
and flat timing passes func-mode setup by 60 ps. The ECO's own estimate
was 93 ps more optimistic than sign-off on the worst path, so its 0.1 ns
setup margin is nearly spent: a quad whose routing changes can read
below zero at sign-off even where its ECO reads the margin met.

Not run
=======

DRC ran the kit's main rules only at both levels, as in every run since
r13. The own checks' figures come from this run's databases only; the
gate-level simulation is sign-off's. ``make ci`` was run on the release
commit separately, not inside this run.
