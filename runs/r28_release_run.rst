=================================================
r28: release run, make signoff from an empty build
=================================================

Run r28 is one ``make signoff`` of commit 4293dfe from a fresh clone with
an empty build folder, so that both levels were rebuilt from committed
files: synthesis, floorplan, placement, scan, clock trees, routing, the
antenna stage, the ECO on sign-off's parasitics and GDS, then sign-off of
both levels with ``--record`` and the project's own checks. It ran on one
machine of 15 cores with the committed thread counts; short timing probes
and one three-thread trial (record r29, trial A) ran beside it during the
quad's tree and routing stages. ``make handoff HANDOFF_RUN=r28`` then
built the views from it.

Time
====

The make took 28 minutes 37 seconds of wall time (``/usr/bin/time``;
largest process 3.5 GB)::

    12:37  quad synthesis          16,732 cells, 265,197 um2
    12:40  quad global route       Total 672336 191327 28.46% 0 / 0 / 0
    12:50  quad detailed routing   elapsed time = 00:09:26 (cpu time 01:00:48)
    12:52  quad GDS, then the quad's sign-off (6 jobs) beside the top's flow
    12:57  quad sign-off done
    13:00  top GDS
    13:05  top sign-off (12 jobs), own checks
    13:06  make ends

The README's estimate of three hours was summed from stage times of
earlier runs on other machines. The quad's detailed routing, 55 minutes in
run r24, took under ten here.

Sign-off
========

::

    SIGNOFF OPEN dcr_quad (not signed off): 28 passed; open: slack
    fail setup/func/slow_1p08V_125C: -0.36945 ns (at least 0), u_decoder.base_time[2]_reg/Q to
         u_window.g_entry[4].flag[4]_reg/D; 100 of 5392 endpoints miss, by 11.77 ns in all
    SIGNOFF OPEN dcr_top (not signed off): 29 passed; open: levels

Both sign-off runs wrote their figures with ``--record``, and
``runs/signoff.csv`` came out unchanged: every recorded figure of both
levels equals that of runs r24 and r27. The quad's slack, endpoints and
TNS are r24's to the digit.

Own checks
==========

::

    PASS  check-rules            PASS  check-rules-defects    PASS  top-check-rules
    FAIL  check-outline          PASS  check-outline-defect
    PASS  top-check-pin-order    PASS  top-check-pin-order-defect
    FAIL  flat-timing            PASS  flat-timing-defect
    PASS  scan-shift             PASS  scan-shift-defect      PASS  close-latency
    2 of 12 own checks failed; 2 of 2 levels not signed off

    FAIL  utilization    dcr_quad 53.46 %: 23118 cells of 394273 um2 on 737452 um2 of core less 4 macros and halos
    FAIL  setup          func slow: WNS -0.333 ns, TNS -38.914 ns
    PASS  insertion      func slow: 3.308 ns at u_quad1/u_column_queue.column_word[50]_reg/CLK, at most 5.1 ns
    PASS  skew           func slow: 0.628 ns, earliest 2.679 ns at u_snapshot.copy_cycles[12]_reg/CLK, at most 0.7 ns
    scan_shift.sh: PASS, 4 chains, longest 744 flip-flops
    scan_shift.sh: PASS, 20 chains, longest 1244 flip-flops
    close latency worst 7 cycles

These are the figures of runs r24 and r27 and of the README, which
therefore needed no correction of a figure; its time for ``make signoff``
was corrected.

Hand-off
========

``make handoff HANDOFF_RUN=r28`` built the views from this run's routed
top and sign-off run and passed every view check. Its manifest is
``r28_handoff_manifest.txt``. The LEF, the three Liberty models, the
netlist and the SDC have the SHA-256 of run r27's views. The GDS and the
three SPEF files differ from r27's at the same size (one byte more in each
SPEF): the GDS library header and the SPEF's ``*DATE`` line hold the time
of writing (``2026, 12, 22, 13, 0, 47`` and ``13:00:50 Tuesday December
22, 2026`` here). r27's files are not on this machine, so the rest of
their contents was not compared. ``make handoff`` took 3 minutes 21
seconds. ``make handoff-defects`` then ran on these views, and each view
check rejected its bad view::

    check_gds rejected the bad view on: quads fill
    check_lef rejected the bad view on: pins supplies reserved_tracks
    check_liberty rejected the bad view on: arcs setup hold output
    check_pin_order rejected the bad view on: north west

Not run
=======

``signoff run --release`` was not run, since neither level passes. DRC ran
the kit's main rules only, as in every run since r13. The layout is that of
runs r24 and r27, whose pictures stand in the README and their records.
