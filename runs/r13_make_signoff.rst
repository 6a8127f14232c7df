=====================================================
r13: first whole ``make signoff`` through both levels
=====================================================

This run is one ``make signoff`` (commit 67e4c77) that took both levels to
GDS, ran ``signoff run --record`` on each and then the project's own
checks. It reused the quad's stages up to detailed routing from run r11:
their inputs are unchanged since, apart from the route stage's violation
report, which is written every fifth pass now and does not steer the
router. The build folder's dates were set by hand to say so, since the
flow files had been committed after r11 built them.

Flow changes since r11
======================

* Antenna repair is a stage of its own (``8_route.odb`` from
  ``8_route_unrepaired.odb``). It runs no repair round: r11's first round
  (122 diodes) held the router for 95 minutes and still left 6 shorts,
  and a trial of the same round on r11's database stopped with DRT-0206
  after three passes (drain_data[57] left open). The ECO's antenna round,
  which stopped with DRT-0352 in r11, is off as well.
* The quad's ECO is the default source of its final database
  (``QUAD_ECO=1``), and it reads sign-off's parasitics of the routed
  database, which make extracts from a copy of the quad's configuration
  (69 s). The flow's own extraction is refused: on r11's routed quad it
  read setup +0.723 ns and slow-corner hold -0.496 ns where sign-off read
  -0.801 and -0.050 ns.

Quad
====

::

    Antenna: 108 nets over the rule after 0 of 0 repair rounds
    9_eco_before: slow corner, setup WNS -0.801 ns, hold WNS 0.020 ns
    9_eco_before: fast corner, setup WNS 2.970 ns, hold WNS -0.050 ns
    [INFO RSZ-0032] Inserted 52 hold buffers.
    [INFO RSZ-0051] Resized 121 instances: 121 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 149 instances.
    ECO: 1389 nets touched
    [INFO DRT-0199]   Number of violations = 0.        (sixth pass, 6 minutes)
    final: 22245 cells (4113 buffers), 378879.4 um2 of cells on 723658.9 um2 of rows, utilization 52.36 %
    final: clk_raster at slow, insertion 1.518 to 2.178 ns, skew 0.659 ns

The ECO repeated r11's edits exactly. Its resizer ended at +0.004 ns
setup by its own reckoning, while sign-off read -0.553 ns: after an edit
the resizer estimates the touched nets itself in place of sign-off's
parasitics.

Sign-off (``build/signoff/dcr_quad``, 20 minutes on 4 cores)::

    SIGNOFF FAIL dcr_quad (not signed off): 27 passed; failed: record; open: antenna, slack
    OPEN  slack  fail setup/func/slow_1p08V_125C: -0.55302 ns, u_list_read.fetched_swap_reg/Q to
                 u_window.g_entry[5].flag[1]_reg/D; 72 of 5267 endpoints miss, by 20.48 ns in all
                 fail hold/func/typ_1p20V_25C: -0.013146 ns, rec_data[8] to u_list_write.word_data[8]_reg/D
                 fail hold/func/fast_1p32V_m40C: -0.006256 ns, rec_data[8] to u_list_write.word_data[8]_reg/D
    OPEN  antenna  108 nets break an antenna rule (79 on Metal4, 30 on Metal3, 11 on Metal2;
                   worst net7078, Metal3 into place7077/A, ratio 993.94 against 200)
    FAIL  record   nothing fails under the pending row dcr_quad:record: remove the row

DRC (main rules), LVS, electrical limits, gate-level simulation (24 of
24), IR drop (0.19%), power (27.78 mW), crossings, mutants and the rest
pass. The record check failed only on a stale pending row, since removed.

The worst setup path has 22 logic levels from the fetched pair's swap
select through the record's time prefix sums to the window flags (7.8 ns
of logic at the slow corner). The hold misses are an input port path
at the typical and fast corners, which the ECO does not repair at typical.

Top
===

The top ran from floorplan to GDS on the quad's new views in 48 minutes.

::

    8_global_route: slow corner, setup WNS 0.153 ns, hold WNS 0.248 ns
    Quad diodes: 1018, 458 beside drivers of quad inputs and 560 beside gates on quad outputs
    [INFO DRT-0199]   Number of violations = 0.        (main routing, 17 passes)
    [INFO ANT-0002] Found 8 net violations.
    [INFO GRT-0015] Inserted 28 diodes.
    [INFO ANT-0002] Found 0 net violations.          (after one round)
    Trunk layers: 27 nets, 20 wires off Metal4 and Metal5
    final: 10304 cells (2675 buffers), 273629.7 um2 of cells on 790211.1 um2 of rows, utilization 34.63 %

Sign-off (``build/signoff/dcr_top``, 15 minutes on 12 cores)::

    SIGNOFF FAIL dcr_top (not signed off): 21 passed; failed: gatesim, structure, crossings,
                 antenna, drc, lvs, record; open: slack, electrical, levels
    OPEN  slack       setup -0.051283 ns, u_drain.g_quad[2].u_receive.read_pointer[0]_reg/Q to
                      u_output.col_data[128]_reg/D; 1 of 5853 endpoints
    OPEN  electrical  2 pins over 300 fF: place1693/X 334.8 fF, place2282/X 313.2 fF
    FAIL  gatesim     0 of 24: ERROR 11.3 ns: rec_armed rose with no start requested (seed1, seed3, ones)
    OPEN  levels      build/signoff/dcr_quad/report.json says FAIL

Structure, crossings, antenna, DRC, LVS and record failed only because
their pending rows from run r10 no longer had anything under them: each
of those checks passed. The raster reset into the quads, which missed by
0.670 ns in r10, now has slack.

The gate-level failure is the testbench's: from a random start, the top's
rec_armed register can come up set before ``power_on`` applies the
resets, and the monitor judged it from time zero. With that fixed, the
quads' RTL close-latency assertion (which the top's final simulation
runs) fired from random states in the same window (seed3). After this
run the testbench ignores rec_armed and turns the assertions off until
``power_on`` has applied the resets (commit 81c4156); ``signoff run
--only gatesim`` on this run's top then passed 24 of 24.

Own checks
==========

::

    FAIL  check-rules       clock_trunk 6 wire segments below Metal4 on 2 trunk nets (quad)
    PASS  check-rules-defects
    FAIL  top-check-rules   clock_trunk 27 wire segments below Metal4 on 27 trunk nets
    PASS  check-outline, check-outline-defect
    FAIL  flat-timing       func slow: setup WNS -0.515 ns, TNS -72.224 ns; hold met at both corners
    PASS  flat-timing       insertion 3.414 ns (at most 5.1), skew 0.618 ns (at most 0.7) over every
                            raster register, quads included (top 2487, each quad 2168)
    PASS  flat-timing-defect, scan-shift, scan-shift-defect, close-latency

Pictures: ``img/r13_quad_final.png`` (the quad after the ECO) and
``img/r13_top_final.png`` (the top with the four quads).

.. image:: img/r13_quad_final.png
.. image:: img/r13_top_final.png

r14: the same layout judged again
=================================

After the testbench fix (commit 81c4156), the removal of the stale pending
rows, and a make rule that makes a verdict depend on the RTL, bench,
configuration and pending list, ``make signoff`` ran again. No stage of
either level ran again, only both sign-off runs and the own checks.

::

    SIGNOFF OPEN dcr_quad (not signed off): 27 passed; open: antenna, slack
    SIGNOFF OPEN dcr_top (not signed off): 27 passed; open: slack, electrical, levels

Gate-level simulation passes 24 of 24 at both levels. Coverage of the RTL
is 99.5% of lines and 98.1% of branches at the quad's level and 99.7% and
98.8% at the top's; mutants are caught at 93.3% at both levels. The top's
static IR drop is 0.10%. The slack, antenna and capacitance figures are
those of r13, as are the own checks: the rule checks fail on the trunk
segments at pin access (6 in the quad, 27 at the top), flat timing on the
quads' setup (-0.515 ns), and the outline, scan shift, close latency and
the checks' own failures on bad inputs pass.

``make handoff`` then built the top's hand-off views from this layout in
65 seconds: GDS, abstract LEF, Liberty at the slow, fast and typical
corners (each from a session with one corner loaded), netlist, the three
SPEF files of sign-off's extraction and the SDC.
