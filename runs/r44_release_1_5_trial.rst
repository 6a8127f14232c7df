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

At the top, the resumed make placed 31 full islands and 37 satellites
(1,015 cells, 14,442.6 um2; release 1.4: 28 and 38, 958 cells,
13,593.5 um2). The spacing check passed on the top's final database
too, by hand, with both bounds::

    PASS  cell_reach        0  of 11681 standard cells beyond 150.0 um ..., worst 146.20 um
    PASS  register_reach    0  of 269 registers beyond 40.0 um ..., worst flop 33.72 um,
                               inverter 33.96 um
    PASS  free_connections  0  24 kinds of free connection, 2 with none free
    check_spares: every check passed

Release 1.4 left 103 of the top's 269 listed registers beyond 40 um.
The top's island spread is 21.04 um (release 1.4: 193 um).

![the quad after the trees in run r44, spare cells bright green](img/r44_quad_spares.png)

![the top's final database in run r44, spare cells bright green](img/r44_top_spares.png)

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

Top, flat timing and own checks
===============================

The make then built the top against the final quad's views and ran its
sign-off and the own checks. The resumed part took 51 minutes, the
part before the stop 45 minutes::

    dcr_quad: SIGNOFF FAIL dcr_quad (not signed off): 28 passed; failed: slack, record
    dcr_top: SIGNOFF FAIL dcr_top (not signed off): 27 passed; failed: electrical, levels, goals, record
    3 of 19 own checks failed; 2 of 2 levels not signed off

==========================================  ====================  ====================
top and flat                                release 1.4 (r43)     r44
==========================================  ====================  ====================
top setup, slow                             +0.357 ns             +0.546 ns
top hold, fast                              +0.032 ns             +0.034 ns
top's own power                             9.39 mW               9.31 mW
mean arrival ``clk_raster``                 3.164 ns              3.135 ns
mean arrival ``clk_acq``                    2.580 ns              2.599 ns
mean arrival ``clk_reg``                    1.013 ns              1.030 ns
flat setup, func and shift, slow            +0.163, +1.208 ns     +0.037, +1.036 ns
flat hold, fast                             +0.028 ns             +0.025 ns
flat insertion delay                        3.537 ns              3.603 ns
flat skew                                   0.687 ns              0.872 ns
top's own raster registers, slow (final)    2.863 to 3.390 ns     2.638 to 3.480 ns
==========================================  ====================  ====================

The top's sign-off failed on one pin over the capacitance limit
(``place3798/X``, 301.2 fF against 300 fF), on the quad's verdict
(``levels``), on the record (setup +0.546 against +0.357 ns on record)
and on the three mean-arrival goals, which then held release 1.4's
windows of 0.01 ns around release 1.3's figures. Flat timing failed on
skew and on the insertion delay (+0.113 ns from release 1.2's 3.490 ns):
its latest register is ``u_output.g_entry[2].word[92]_reg`` at 3.603 ns
and its earliest ``u_capture.cycle_count[7]_reg`` at 2.731 ns, both the
top's own. The top's tree stage sized its buffers differently from
release 1.4 (103 held x8, 465 x4 and 328 x8 buffers, 2 upper-level x8
to x4, against 301, 350, 225 and 22) for the new placement, and its
registers spread 0.84 ns against 0.53 ns.

The own checks failed on the quad's utilization (``check-outline``,
53.06%), on flat timing, and on the spacing check's defect case, whose
test input destroyed spare nets that the spare step now marks
do-not-touch (ODB-0364). With the test input taking the mark off first
(``tests/cases/spare_gap.tcl``), ``make check-spares-defect`` run again
in the trial's folder rejected the gap and named the farthest cell. The
spacing check itself (``check-spares``), the rule checks, scan shift,
the interface against release 1.3's floorplans and the other checks
passed.

Values set again
================

From these routed figures the acquisition balance asks for 1.011 ns in
place of 1.071 ns (the routed mean 0.060 ns after release 1.2's 2.539
ns). The raster balance keeps 1.543 ns: its mean lies within 0.05 ns of
release 1.2's, and both the insertion delay and the skew come from the
top's own register spread, which a balance cell does not close. The
quad's leaf floor and tree window were not set again, since the flat
figures are set by the top's registers, not by the quad's. The mean
arrivals' goals and the flat insertion window now hold only release
1.2's figures within 0.05 ns; release 1.4's narrower windows around
release 1.3 held only while no cell moved.

Flow
====

The quad's spare work took 3 minutes 39 seconds of the make (island step
147 s, first global placement 53 s, satellite step 19 s), against about
6 minutes for release 1.4's routed-database stage at the quad and about
17 at the top. The spare step and its library have 980 and 732 lines,
against 1,613 and 968 lines for release 1.4's stage and library.

Not run
=======

The rehearsal of the metal-only ECO, ``signoff run --release``, the
hand-off and the release build were not run on release 1.5's flow. The
interface values set above have not been through a routed run.
