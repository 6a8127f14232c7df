r38: the top's third power attempt, sized trees with held quiet branches
=========================================================================

Run r38 is the third attempt at the top's own power target of 9.5 mW
(specification, section 5.4.3). It started with one clean ``make
signoff`` of commit bf32145 in a fresh clone (below), tried trees at the
top's tree stage from that commit's placed database on run r37's quad
views, routed two of them in the main checkout, and judged each routed
top with sign-off's timing, power and goal checks and with ``make
flat-timing``. The tree-stage figures are estimates on placement
parasitics, at typical for power.

Clean make of commit bf32145
============================

``make signoff`` in a fresh clone with an empty build folder took 72 min
9 s. ``dcr_quad``: SIGNOFF PASS (30 checks). ``dcr_top``: SIGNOFF OPEN,
30 checks passed and the goal ``top_power_mw`` open at 11.97 mW. 0 of 14
own checks failed (flat timing passed). Figures:

===========================  ==========  ==========
figure                       quad        top
===========================  ==========  ==========
own power (mW)               20.96       11.97
clock power (mW)             5.83        6.70
sequential power (mW)        7.27        4.07
combinational power (mW)     1.86        1.20
setup, slow (ns)             +0.120      +0.247
hold, worst corner (ns)      +0.027      +0.040
mean clk_raster (ns)                     3.188
mean clk_acq (ns)                        2.528
mean clk_reg (ns)                        1.002
clock slew (ps)              105.7       77.4
===========================  ==========  ==========

The top's hold is +0.040 ns, so run r36's +0.010 ns was not the flow's
(the ``top_hold`` row leaves ``signoff/pending``). The top's setup,
+0.247 ns against release 1.2's +0.314 ns, is set by
``u_drain.g_quad[2].u_receive.read_pointer[0]_reg`` to
``u_output.col_data[128]_reg``, a path of x1 fanout buffers and a
``mux4_1`` driving eight loads; it varies between runs of the same tree
plan (r36 +0.470 ns).

Tree stage
==========

Each trial ran the top's tree stage alone from the clean make's placed
database (identical to the main checkout's) at four threads, except
where the main checkout's own make at eight threads is named; the
figures of a trial at eight threads and at four were equal where both
ran (A3).

The first trial bounded each size by the growth of the latest register
past its clock's mean, checked incrementally on the registers below the
buffer. Sibling arrivals move with a buffer's input load, so the bound
drifted (0.197 ns before, 0.266 ns after against a bound of 0.207 ns)
and then held back every gated buffer: 717 stayed x16. It was dropped.
A second trial let x4 go on every level: the raster branch stood at
1.902 ns behind the quads' pins against 1.635 ns wanted, with no way to
balance a late branch.

=====  =============================================================  ======  ==================  ================  ==========
trial  change                                                         mW      raster registers    acq branch (ns)   skew (ns)
=====  =============================================================  ======  ==================  ================  ==========
T0     release 1.2's x16 trees (run r37)                              6.408   2.725 to 3.095      1.076             0.509
A1     x4 leaves, x8 and x16 levels by slew 0.130 ns; quiet branches  4.154   2.620 to 3.119      1.108             0.523
       within 0.05 ns of the latest held at x16; new balance
A2     A1 with slew 0.150 ns                                          4.096   2.613 to 3.112      1.057             0.530
A3     A2, held branches at x8 and x16, early branch raised           4.002   2.762 to 3.082      1.057             0.509
A4     A3, x4 on the own trees' upper levels within the balance room  3.859   2.711 to 3.076      1.080             0.509
A5     A4 with buffers every 300 um                                   3.609   2.604 to 3.153      1.080             0.549
A6     A4 with the raster balance at 1.543 ns (below)                 3.854   2.612 to 2.974      1.080             0.531
=====  =============================================================  ======  ==================  ================  ==========

The raster column gives the top's own registers at slow on the tree
stage's estimate (clock wires on Metal4 and Metal5), after the balance;
skew is the tree stage's estimate with the quads' routed register
arrivals.

- The balance now inserts one cell ahead of the strip's root, tries each
  of seven sizes in place and keeps the nearest that does not pass the
  wanted delay by more than 0.01 ns, then retries every cell it placed.
  It landed the raster branch within 0.006 ns of 1.635 ns in A2 to A4
  (r37: 0.065 to 0.116 ns late). Cells come out by disconnecting them in
  the database; ``remove_buffers`` with an instance argument removed every
  buffer in r37's broken variant.
- Held branches: on the estimate with Metal4 and Metal5 wires, which
  ranks the registers as r37's routed flat timing did, the output entries
  (gate open at 0.07 of the edges) and the snapshot copies (0.01) lie
  within 0.05 ns of the latest raster register. On the Metal2 and Metal3
  estimate the ungated far registers come last instead; that trial held
  nothing.
- The snapshot's cycle counter (32 registers, one gate) stood 0.36 ns
  before the raster mean once the rest was sized (release 1.2's trees:
  0.26 ns). An x4 ahead of its gate raises it (early branch).
- Buffers every 300 um (A5) cut 0.25 mW and 0.3 ns of latency, but the
  ungated registers then stood 0.34 ns before the mean and the busy
  output head branch last, 0.19 ns after it. With a x4 step for the upper
  levels that may not widen the spread, only four more buffers passed the
  slew limit on the 300 um nets. It was not taken.
- A larger sink cluster diameter (150 and 200 um against 100 um) gave the
  same tree as A6.

Routed trial 1: A3
==================

A3 went through routing, ECO and fill in the main checkout (the flow at
eight threads gave A3's tree-stage figures exactly). Sign-off with
``--only timing,power,goals`` and ``make flat-timing`` read:

=============================  ==========  ==========
figure                         clean make  A3
=============================  ==========  ==========
top own power (mW)             11.97       9.54
clock power (mW)               6.70        4.33
sequential power (mW)          4.07        4.03
combinational power (mW)       1.20        1.18
setup, slow (ns)               +0.247      +0.212
hold (ns)                      +0.040      +0.028
clock slew (ps)                77.4        107.1
mean clk_raster (ns)           3.188       3.266
mean clk_acq (ns)              2.528       2.511
mean clk_reg (ns)              1.002       1.025
flat insertion (ns)            3.489 (r37) 3.572
flat skew (ns)                 0.638 (r37) 0.721 (fails)
=============================  ==========  ==========

The power goal failed by 0.04 mW, and the raster mean arrival moved
0.092 ns later than release 1.2's 3.174 ns: sized trees route later
behind the tree stage's estimate (+0.289 ns on the mean) than x16 trees
do (+0.195 ns in the clean make), since their smaller buffers see more of
the routed wires' resistance. The latest register moved with it, which
set the flat skew. Everything passed in flat timing but skew (setup
+0.121 ns, hold +0.027 ns, shift setup +1.361 ns). The tree stage's clock
power read 0.33 mW below sign-off's clock group, against 0.30 mW for
release 1.2's trees in the clean make; the difference is wire switching,
which sizing does not change.

From it the flow takes:

- the raster balance asks for 1.543 ns, 0.092 ns less, which also gives
  the upper levels' x4 step its room back (A6);
- the top's ECO repairs hold to 0.04 ns on its estimate (it was 0.01 ns,
  and +0.028 ns at sign-off is below release 1.2's +0.030 ns).

![the top's clock cells by size in routed trial 1: x4 cyan, x8 yellow, x16 red, gates magenta](img/r38_top_clock_trial.png)

Routed trial 2: A6, the flow of release 1.3
===========================================

A6 (A4 with the raster balance at 1.543 ns and the ECO's hold margin at
0.04 ns) went through routing, ECO and fill in the main checkout; its
tree stage at eight threads gave A6's figures exactly (22 upper buffers
to x4, no raster balance cell, the branch 0.019 ns short of 1.543 ns,
3.854 mW). Sign-off with ``--only timing,power,goals`` passed every check
that it ran but the three goals that need the whole run's bench and
outline figures; ``top_power_mw`` passed:

=============================  ==========  ==========  ==========
figure                         release     trial 1     trial 2
                               1.2 (r33)   (A3)        (A6)
=============================  ==========  ==========  ==========
top own power (mW)             11.93       9.54        9.39
clock power (mW)               6.70        4.33        4.17
sequential power (mW)          4.06        4.03        4.03
combinational power (mW)       1.18        1.18        1.19
setup, slow (ns)               +0.314      +0.212      +0.361
hold (ns)                      +0.030      +0.028      +0.032
clock slew (ps)                142         107.1       106.8
mean clk_raster (ns)           3.174       3.266       3.164
mean clk_acq (ns)              2.539       2.511       2.582
mean clk_reg (ns)              0.989       1.025       1.014
=============================  ==========  ==========  ==========

``make flat-timing`` passed every item::

    PASS  setup       func slow: WNS 0.121 ns, TNS 0.000 ns
    PASS  hold        func slow: WNS 0.077 ns, TNS 0.000 ns
    PASS  insertion   func slow: 3.537 ns at u_drain.g_quad[1].u_receive.g_entry[3].word[16]_reg/CLK, at most 5.1 ns
    PASS  skew        func slow: 0.686 ns, earliest 2.851 ns at u_quad3/u_window.g_entry[4].entry[8]_reg/CLK, at most 0.7 ns
    PASS  hold        func fast: WNS 0.027 ns, TNS 0.000 ns
    PASS  setup       shift slow: WNS 1.222 ns, TNS 0.000 ns
    PASS  hold        shift fast: WNS 0.027 ns, TNS 0.000 ns

The margins left are thin and are listed: the flat insertion delay is
0.047 ns past release 1.2's 3.490 ns (0.05 ns allowed), the flat skew
0.014 ns under its limit, and the acquisition mean 0.043 ns past release
1.2's (0.05 ns allowed). The latest register is now a sized receive
branch (gate open at 0.12 of the edges), which the tree stage had at
most 0.105 ns past the raster mean. The flow of this trial is committed
with this record; its release run is run r39.
