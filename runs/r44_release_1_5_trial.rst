r44: routed trial of release 1.5, spare cells placed with the design
=====================================================================

Run r44 is the routed trial that release 1.5's plan asks for before its
release build (specification, section 7.2; DR-80). It is one
``make signoff`` of commit c4fd942 in a fresh clone with an empty build
folder, with ``TREE_WINDOW_REPORT=1``, so that the quad's tree window is
read without stopping the flow. It stopped at the quad's timing ECO
(``9_eco``), 45 minutes in, before the top was started. After the ECO's
fix (commit 5b9d139, below) the same make was resumed in the same
folder from the quad's ECO. The clock interface's controls were not set
again, and release 1.5 was not built.

Earlier attempts
================

Three earlier clones of the trial stopped at once, and each stop was
fixed in the flow before the next:

=========  ===============  =======================================================  ===========================================
commit     stopped at       cause                                                    fix
=========  ===============  =======================================================  ===========================================
44e03d4    ``5_place``      the reach check found 2 cells 150.86 and 150.45 um from  built islands are checked on a finer grid
                            the nearest island: the cover's row points, every        of row points (every row, 2.52 um), at the
                            second row at 10.08 um, missed them                      bound less half its pitch
533c1a0    ``3_spares``     moving the nearest island towards an open check point    the three nearest islands try aims around
                            opened another, 7 points open after 32 moves             their own, judged by their trial centres
c6d88b6    ``7_cts``        the SRAM clock's leaf search read the spare flip-flops,  spare flip-flops are left out of the
                            whose clock is tied low, as a clock with no port          search; the tree window names its registers
=========  ===============  =======================================================  ===========================================

Spare cells
===========

The quad's spare steps placed 22 full islands before global placement
and 17 satellites, 3 of them for the close registers that the floorplan
holds. One island moved onto the listed registers after the first
global placement (``i19``, 13 registers). The reach check passed on the
placed quad and after the trees::

    PASS  contents          0  22 full islands of 11 roles, 17 satellites of 3, and tie cells
    PASS  cell_reach        0  of 21766 standard cells beyond 150.0 um ..., worst 148.42 um
    PASS  register_reach    0  of 91 registers beyond 40.0 um ..., worst flop 38.04 um,
                               inverter 37.44 um
    PASS  reserved          0  of 415 spare cells in 5 boxes (blockage, halo)
    PASS  fixed             0  of 415 spare cells not LOCKED and do-not-touch

==========================================  ====================  ====================
quad                                        release 1.4 (r43)     r44, after the trees
==========================================  ====================  ====================
full islands and satellites                 26 and 4              22 and 17
spare cells                                 410                   415
spare area                                  5,976.6 um2           6,292.3 um2
registers beyond 40 um                      90 of 91              0 of 91
worst cell from a full island               below 150 um          148.42 um
island spread                               186 um                9.23 um
==========================================  ====================  ====================

The utilization estimate read 52.99% against its limit of 53.0%. The
design's cells grew more than the estimate's factor assumes: after the
trees the quad held 383,116.0 um2 with the spares, 376,823.7 um2
without, against release 1.4's 376,252.1 um2 at the same stage. With
release 1.4's growth from the trees to the repaired database (2,074
um2), the routed quad would stand at about 53.06% of the core less
macros and halos, over the window's 53.0% (an estimate: the trial did
not reach the repaired database). DR-85's point stands: the quad's
window leaves no room for the spare area that the two bounds need with
the island make-up of section 7.1.

The top's spare steps were run apart, at placement only, against
release 1.4's quad views (a stage trial before commit 533c1a0, cover
margin 6 um): 31 full islands and 34 satellites, 988 cells, with the
check passing on the placed top (worst cell 143.99 um, worst listed
register 34.20 um of an inverter, 0 of 269 beyond 40 um). Its tree
stage ran on that database without a stop, the raster branch 1.529 ns
behind the quads' clock pins against 1.543 ns wanted.

![the quad after the trees in run r44, spare cells bright green](img/r44_quad_spares.png)

![the top placed in a stage trial before run r44, spare cells bright green](img/r44_top_spares_place.png)

Clock trees
===========

The quad's tree stage put its raster registers at 1.754 to 2.199 ns at
slow, outside the window of 1.58 to 2.18 ns, where release 1.4 read
1.742 to 2.127 ns. The latest registers are the merge's accumulator
behind ``u_merge.g_register[0]``'s gate, whose branch aligned 0.095 ns
after its reference, inside the alignment's 0.1 ns, where release 1.4's
stepped up. No leaf was raised to the floor. At the flat level, 0.07 ns
more on the quad's latest register would take the flat insertion delay
over its 3.540 ns (release 1.4: 3.537 ns), so the tree stage's controls
have to be set again from a routed trial, as DR-80 and DR-84 say.

Timing
======

==========================  ===========  ===========  ===========
quad, flow's own slack      r43 (ns)     r44 (ns)     change (ns)
==========================  ===========  ===========  ===========
setup at placement          +0.870       +0.423       -0.447
setup after the trees       +0.421       +0.386       -0.035
setup at global route       +0.278       +0.185       -0.093
setup, routed, before ECO   +0.083       -0.288       -0.371
==========================  ===========  ===========  ===========

The routed figure is the ECO stage's own timing on sign-off's
extraction of the routed quad. The worst path runs from
``u_compare.boundary[35]_reg`` to ``u_window.g_entry[2].flag[0]_reg``.
Its cells are the same as in release 1.4, but the comparator end starts
120 um further west (``_13244_`` at 321, 1032 um against 441, 1009 um)
and the path runs north to 509, 1108 um before it turns south to the
row at 858 um that release 1.4's path followed directly. The path's
last gates stand near release 1.4's (``_22152_`` at 679, 1244 um against
654, 1229 um). No spare cell is on the path. Whether the locked listed
registers, the fixed spare cells or the second global placement moved
the comparator logic was not traced, and a placement without satellites
was not run (DR-86).

The timing ECO stopped in its first repair round::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.288 | -0.7 | -1.6 | 51 | u_window.g_entry\[2\].flag\[0\]_reg/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Detailed routing had ended with 0 violations and the antenna rounds with
0 nets over the rule. The repair's move list included buffer removal and
gate cloning although the stage asks for sizing only, and a removed
buffer merges two routed nets. With both moves left out
(``-skip_buffer_removal -skip_gate_cloning``, commit 5b9d139), the ECO
run again on r44's routed quad in a folder of its own repaired setup by
sizing and pin swaps alone::

    final | 0 | 14 | 0 | 0 | 13 | +0.0% | 0.113 | 0.0 | 0.0 | 0 | u_merge.accumulator\[62\]_reg/D
    9_eco: slow corner, setup WNS 0.113 ns, hold WNS 0.146 ns
    9_eco: fast corner, setup WNS 2.489 ns, hold WNS 0.011 ns

That is the flow's own estimate before the ECO's routing (release 1.4:
+0.120 ns at the same point, +0.130 ns at sign-off). The net behind
GRT-0703 was not traced.

Unlocked listed registers
=========================

To see whether locking the listed registers through the second global
placement costs the close loop, one experiment ran the quad to placement
with the registers unlocked after their satellites were chosen, a
satellite margin of 6 um and the estimate's limit at 54% (experiment
settings, not committed). The second placement moved the registers
away from their satellites, and 28 of 91 ended beyond 40 um of a fix
kind, the farthest 92.70 um from a two-input gate. At
placement the flags' worst slack read +0.989 ns and the room registers'
+0.342 ns, against +1.116 and +0.861 ns with locked registers and +1.439
and +0.961 ns in release 1.4. Locking holds the bound and is not what
the flags lose at placement.

Quad sign-off
=============

The resumed make finished the quad (ECO, fill, GDS) and ran its
sign-off, which failed on two checks:

=====================================  ====================  ====================
quad                                   release 1.4 (r43)     r44
=====================================  ====================  ====================
sign-off                               PASS (29 checks)      FAIL: slack, record
setup, ``clk_raster``, slow            +0.130 ns             +0.037 ns
reset recovery, ``rst_raster_n``       +0.203 ns             -0.016 ns
hold, fast                             +0.028 ns             +0.017 ns
power                                  20.96 mW              21.28 mW
cell area with spares                  384,303 um2           385,140 um2
utilization, core less macros, halos   52.94%                53.06% (window 53.0%)
=====================================  ====================  ====================

The setup figure is the worst ``clk_raster`` path, to
``u_window.g_entry[2].flag[0]_reg``, above release 1.2's floor of
+0.024 ns. The recovery miss is one endpoint,
``u_drain.capture_a[52]_reg/RESET_B``, by 0.016 ns against the reset's
maximum delay. The record check compares the run's figures with those
that ``runs/signoff.csv`` holds from run r43, and ``excepted_endpoints``
reads 10,912 against 10,908 there. A trial does not write the record
(``SIGNOFF_RECORD=``), so a release run would record its own. Hold is above the quad's floor
of +0.008 ns. The utilization is sign-off's cell area over the outline
check's core less macros and halos (725,891.9 um2) and is over the
window, as the projection after the trees said.

The spacing check passed on the quad's final database with both bounds,
for the first time::

    PASS  cell_reach        0  of 21993 standard cells beyond 150.0 um ..., worst 148.42 um
    PASS  register_reach    0  of 91 registers beyond 40.0 um ..., worst flop 38.04 um,
                               inverter 37.44 um
    PASS  free_connections  0  25 kinds of free connection, 2 with none free
    check_spares: every check passed

Flow
====

The quad's spare work took 3 minutes 39 seconds of the make (island step
147 s, first global placement 53 s, satellite step 19 s), against about
6 minutes for release 1.4's routed-database stage at the quad and about
17 at the top. The spare step and its library have 980 and 732 lines,
against 1,613 and 968 lines for release 1.4's stage and library.

Not run
=======

At the time of this record the resumed make was routing the top, so the
top's routed figures, flat timing, the top's sign-off and the own checks
of ``make signoff`` are not in it. The spacing check on the quad's final
database was run by hand, as above. The rehearsal of the metal-only ECO
and the release build were not run on release 1.5's flow.
