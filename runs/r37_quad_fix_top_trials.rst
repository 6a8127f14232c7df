======================================================================
r37: the quad's early registers, and sized top trees at the tree stage
======================================================================

Run r37 is a trial run in the main checkout, from an empty build folder.
It rebuilt the quad through routing with the fix for run r36's flat skew
(commit dc69856) and judged it with part of sign-off, tried sized top
trees at the tree stage on that quad's views, and then built the top with
release 1.2's strip trees through routing for one flat timing run.
Nothing in it is a release run.

Quad
====

In run r36 the flat skew read 0.733 ns, with the earliest register at
``u_quad3/u_window.accepted_word_reg``. The quad's tree stage, rebuilt
from r36's commit, put that register at 1.599 ns, the earliest of the
quad, on ``clkbuf_4_12_0``: an x8 buffer of the tree's fourth level whose
net also feeds the next level's buffers. ``u_column_queue.close_done_reg``
and ``room_after_close_reg`` hung on another such net at 1.649 and 1.656
ns. Every other register sat at 1.742 ns or later, on a leaf.

The tree stage now gives a register on an upper tree net a leaf of its
own (``leaf_tree_registers`` in ``flow/lib/backend.tcl``), raises any
raster leaf whose earliest register is under 1.60 ns with a delay cell
(``raise_early_leaves``; it added none in this run), and fails outside a
window of 1.58 to 2.18 ns. The stage read::

    7_cts_tree: 3 leaf buffers for registers on tree nets
    7_cts_tree: clk_raster at slow, insertion 1.655 to 2.234 ns, skew 0.579 ns
    7_cts_tree: clk_raster registers at slow 1.742 to 2.127 ns, within the tree window 1.58 to 2.18 ns
    7_cts_tree: clock cells 5.862 mW at typical, gated branches at their workload activity

The same stage before the fix read a skew of 0.712 ns from 1.522 ns.
Routing, the ECO and the views followed::

    9_eco: slow corner, setup WNS 0.120 ns, hold WNS 0.077 ns
    final: 22014 cells (4774 buffers), 378326.0 um2 of cells on 723658.9 um2 of rows, utilization 52.28 %

The register arrivals that the slow view's session writes beside the
view, on sign-off's extraction of the routed quad::

    clk_raster 1.3110 1.5405 1.8188      (r36: 1.189 to 1.761; r33: 1.305 to 1.821)
    clk_acq    0.8503 0.9481 1.0594

``signoff run signoff/dcr_quad.toml --only timing,power`` passed all 9
checks that it ran (SIGNOFF PARTIAL, since the rest did not run):

=========================  ==========  ==========  ==========
figure                     r33         r36         r37
=========================  ==========  ==========  ==========
power_mw                   25.61       20.94       20.96
clock_power_mw             10.46       5.82        5.83
sequential_power_mw        7.31        7.27        7.27
setup, slow (ns)           +0.024      +0.075      +0.120
hold, worst corner (ns)    +0.008      +0.018      +0.027
clock skew (ns)            0.501       0.560       0.508
port skew (ns)                         0.313       0.242
clock slew (ps)            117         101.7       105.7
mean clk_raster (ns)       1.908       1.863       1.861
=========================  ==========  ==========  ==========

Not run on this quad: the function, layout, rule and scan checks of
sign-off, and the project's own checks other than flat timing (below).

Flat timing on the fixed quad
=============================

The top was then built through routing, ECO and fill with release 1.2's
strip trees (the flow of commit 8cd89c3) on this quad's views, its
parasitics extracted by ``signoff run signoff/dcr_top.toml --only
parasitics``, and ``make flat-timing`` run on both levels' netlists and
sign-off's extraction (the quad's from ``build/signoff/dcr_quad.extract``).
The top's flow read, after its ECO stage::

    Branch clk_raster: 1 delay cells, own registers 1.636 ns behind the quads' clock pins at slow, 1.64 ns wanted
    9_eco: slow corner, setup WNS 0.110 ns, hold WNS 0.152 ns
    9_eco: fast corner, setup WNS 2.704 ns, hold WNS 0.040 ns

Flat timing passed every item::

    PASS  setup       func slow: WNS 0.121 ns, TNS 0.000 ns
    PASS  hold        func slow: WNS 0.077 ns, TNS 0.000 ns
    PASS  insertion   func slow: 3.489 ns at u_snapshot.copy_dropped[118]_reg/CLK, at most 5.1 ns
    PASS  skew        func slow: 0.638 ns, earliest 2.851 ns at u_quad3/u_window.g_entry[4].entry[8]_reg/CLK, at most 0.7 ns
    PASS  hold        func fast: WNS 0.027 ns, TNS 0.000 ns
    PASS  setup       shift slow: WNS 1.243 ns, TNS 0.000 ns
    PASS  hold        shift fast: WNS 0.027 ns, TNS 0.000 ns

Against release 1.2 (run r33: skew 0.640 ns, insertion 3.490 ns, setup
+0.060 ns, hold +0.007 ns) the skew, the insertion delay and both
margins are held or better, and the earliest register is again at 2.85
ns. The top's sign-off did not run on this build, so its power, hold
and mean arrivals are not measured here.

Top: sized trees at the tree stage
==================================

The top's clock power, 6.50 mW of its own 11.77 mW in run r36, is in the
tree builder's x16 buffers below the trunks. Each trial below keeps the
tree builder's tree and the trunks, then gives each buffer below the
trunks, leaves first, the smallest size whose loads see at most 0.130 ns
of clock slew at slow, with the clock wires estimated on Metal2 and
Metal3 for the sizing, and then balances the strip's roots as before.
Each ran the top's tree stage alone from the same placed database, on
this run's quad views, at five threads. The figures are the flow's
estimates on placement parasitics, typical corner for power.

=====  ===============================  ======  ==================  =================  =========  =====
trial  sizes allowed                    mW      raster branch (ns)  acq branch (ns)    insertion  skew
=====  ===============================  ======  ==================  =================  =========  =====
T0     x16 only (release 1.2)           6.408   1.634               1.076              3.143      0.509
T1     x8 and x16                       4.475   1.700               1.026              3.157      0.523
T2     x4 on the ports' own leaves,     4.239   1.730               1.051              3.208      0.574
       x8 and x16 elsewhere
T3     x4 on every leaf, x8 and x16     4.000   1.751               1.051              3.247      0.613
=====  ===============================  ======  ==================  =================  =========  =====

The branch columns give the mean of the top's own registers behind the
quads' clock pins after the balance, which asks for 1.635 ns (raster) and
1.071 ns (acquisition); insertion and skew are the tree stage's estimate
of the chip's raster clock with the quad's routed register arrivals.
T1 repeated with the balance's take-back step gave the same figures. All four trials reached setup +0.014 to +0.040 ns and hold
+0.220 to +0.245 ns at slow after the tree stage's repair, hold +0.052 to
+0.059 ns at fast.

The worst load slew read 0.155 ns in every trial, on six buffers that
stay x16 because no size meets 0.130 ns there.

Against run r36's sign-off, where the top drew 11.77 mW with 6.50 mW of
clock cells, the trials' savings at the tree stage put the top's own
power at about 9.83 mW (T1), 9.60 mW (T2) and 9.36 mW (T3); these are
estimates, since no trial was routed. Only T3 would meet the 9.5 mW
target, and every sized trial ends late on the raster balance. The
balance only adds delay ahead of the strip's root; each trial, T0 too,
added one delay cell on the raster branch, and the sized trials ended
0.065 to 0.116 ns past the wanted 1.635 ns, which moves the chip's mean
raster arrival (3.174 ns, within 0.05 ns) out of its band. The log does
not name the cell, so whether the step's size (its smallest, an x2
buffer, is listed at 0.10 ns) or the sizing itself left the branch late
was not settled. In T1 to T3 the balance also takes back a step that
ends further past the wanted delay than the branch stood short; no step
was taken back. T3's latest register is also 0.104 ns later than T0's, and flat
insertion has only 0.05 ns above 3.490 ns.

A balance that tries each candidate in place and keeps the nearest was
tried once and broke the tree (the raster branch read 3.68 ns and the
repair stopped with RSZ-0060). Each try inserted a cell ahead of the
strip's root and removed it with ``remove_buffers``; the cause was not
found in this run.

The sized trees therefore stay out of the flow. T2's script, with the
take-back step, is kept as ``runs/r37_top_sized_trees.diff`` against
commit dc69856. The next attempt needs a balance that can end early as
well as late: a smaller first step at the strip's root (an x8 or x16
buffer in place of the x2), or the strip root itself resized, and then
one routed iteration with flat timing before the power is judged.

Attempts at the top's power target
==================================

=======  ======  =====================================================  ==============================
attempt  run     trees                                                  result
=======  ======  =====================================================  ==============================
1        r35     the quad's plan at the top: x4 leaves, x8 levels,      9.22 mW routed; clock slew 383
                 compact branches                                       ps, flat skew 1.099 ns
2        r37     release 1.2's tree, sized by slew (T1 to T3)           9.36 to 9.83 mW estimated at
                                                                        the tree stage; raster balance
                                                                        0.065 to 0.116 ns late
=======  ======  =====================================================  ==============================
