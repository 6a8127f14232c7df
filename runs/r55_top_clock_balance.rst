r55: the top's clock spread and its routed balance
===================================================

Runs r52 to r55 lay out the same RTL as run r51, the gap repair's second
mend of commit 27ce4f2, each by one ``make signoff`` in a fresh clone
with an empty build folder. Run r51 had failed the quad's hold by
0.018 ns and, at the top, flat timing's insertion window (3.691 ns, window
3.44 to 3.54 ns) and raster skew (0.821 ns). The quad's hold setting of
commit 0067257 was carried by every run here. The top needed two
changes of its clock flow, found with trials on copies of run r51's and
run r53's build folders; no build folder of a trial was reused by a run.

Cause of run r51's flat misses
==============================

Run r51's top met its three mean goals, but flat timing read an
insertion delay of 3.691 ns (window 3.44 to 3.54 ns) and a skew of 0.821
ns. Its own raster registers, grouped by unit on the flat slow session,
show where the spread came from::

    u_output.g_entry[1]          146 registers  3.606 to 3.691 ns
    u_snapshot.copy_consumed     128 registers  3.491 to 3.517 ns
    u_output.col_data            146 registers  3.418 to 3.516 ns
    u_drain.g_quad[2].u_receive.g_entry  256 registers  3.296 to 3.377 ns
    all 2,490 of the top's raster registers: 3.018 to 3.691 ns, mean 3.361 ns

Every late group sits behind a clock gate. The tree builder hangs each
gate on a leaf of the strip's tree (``clkbuf_leaf_5``, an x4 driving all
four of the output buffer's gates) and builds the gate's own tree below
it, five levels for an output entry's 146 registers, so those registers
have the strip's five levels, the gate and five more above them, where
the ungated registers have the strip's levels alone. At r51's tree stage
the output entries stood 0.243 ns past the raster mean (late arrival),
against 0.107 ns with release 1.2's trees, and the routed spread grew
from there.

Fix and trials
==============

A gate whose registers reach more than 0.100 ns past the mean (midpoint
of early and late arrival) is now moved up the strip's tree onto an x8
tap beside the upper level's driver, with the quad's
``align_gated_branch``, never above the strip's root, and a branch that
lands more than 0.15 ns early gets delay cells (commits 3d101ac and
e96ec4b, specification 5.4.3). Three trials ran the top's tree stage
and the rest of its flow on run r51's own placement and quad, each in a
copy of r51's build folder:

===================================  =============  =============  =============  =============
figure                               r51            trial 1        trial 2        trial 3
===================================  =============  =============  =============  =============
change                               none           two passes     passes until   as trial 2,
                                                    at 0.110 ns    none moves,    1.650 ns
                                                                   0.100 ns       wanted
raster delay wanted, reached         1.618, 1.627   1.618, 1.619   1.618, 1.598   1.650, 1.634
tree stage, latest past the mean     0.243 ns       0.157 ns       0.097 ns       0.097 ns
global route, own registers          3.050-3.746    3.063-3.579    3.219-3.476    3.250-3.509
top sign-off setup                   +0.220 ns      not run        +0.032 ns      +0.089 ns
flat insertion delay                 3.691 ns       not run        3.433 ns       3.536 ns
flat skew                            0.821 ns       not run        0.564 ns       0.668 ns
clock cells at the tree stage        3.729 mW       -              3.817 mW       -
===================================  =============  =============  =============  =============

Trial 1 was stopped at global routing once trial 2's tree stage had
read less spread. Trials 2 and 3 straddle the insertion window (3.433
ns under it, 3.536 ns 0.004 ns inside its top) for 0.036 ns more
balance, and the latest registers of trial 3 were ungated receive
registers of the drain, 0.187 ns past the flat mean (trial 2: 0.132
ns), so the routed spread still varies by about 0.05 ns between two
builds of one placement. Moving the output entries' clock earlier cost
setup on the path from the drain's read pointer into
``u_output.g_entry[0].word[128]``: -0.843 ns at global route before
repair (r51 -0.361 ns), +0.109 ns after it, and +0.032 ns at trial 2's
sign-off (DR-100). The review of the change found DR-100 to DR-103; the
ceiling, the move count and the log of branches left late went in
before any run used the change.

Run r52 and run r54
===================

Run r52 (commit dfbe6db, the quad ECO's hold setting of commit 0067257
with the top of run r51) was stopped at the quad's detailed routing once
the trials below had shown the top's cause, so that the next run would
carry the fix. Run r54 was a second ``make signoff`` started beside run
r53 with other branch delays (raster 1.635 ns, acquisition 1.114 ns), as
a hedge. It was stopped at the quad's tree stage once run r53's global
route had shown that both runs share one placement, whose routed mean
lay outside the goal whatever the tree stage asked, and its commit never
reached the main line.

Run r53
=======

Run r53 (commit e96ec4b) is one ``make signoff`` from an empty build
folder in a fresh clone, 2 hours 2 minutes beside trials and run r54. The
quad signed off with the ECO's hold setting, and the top failed only its
raster mean goal, with flat timing outside the window::

    SIGNOFF PASS dcr_quad: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    fail clock_arrival_clk_raster_func_slow_1p08V_125C_ns/max: 3.2409 (at most 3.224)
    FAIL  interface   func slow: insertion 3.578 ns, +0.088 ns from release 1.2's 3.490 ns, within 0.05 ns
    FAIL  skew        func slow: 0.745 ns, earliest 2.833 ns at u_quad3/u_merge.accumulator[281]_reg/CLK, at most 0.7 ns

The late gated branches did their part: the tree stage left the latest
raster register 0.083 ns past the mean (late arrival), and the routed
spread fell to 0.337 ns (3.578 ns against a mean of 3.241 ns), from r51's
0.490 ns. But the quad's views of this run moved the top's placement,
and with it the routed trees. The tree stage reached 1.646 ns of the
1.650 ns wanted, 0.012 ns over trial 3, yet the raster registers read
3.200 to 3.607 ns at global route (mean 3.460 ns), 0.078 ns later than
trial 3's mean. No wanted delay set on one placement holds the routed
mean of another within the goal's 0.05 ns.

Routed balance
==============

The top's ECO now sizes the balance cells ahead of each strip root again
on sign-off's extraction of the routed top (commit 02dcc06,
specification 5.4.3). On r51's routed top that session reads the raster
mean as 3.2002 ns, where sign-off read 3.2013 ns. Run on a copy of run
r53's routed top, with finish, sign-off's parasitics and slack checks
and flat timing after it, it gave::

    ECO: clk_raster balance on sign-off's extraction, mean 3.241 to 3.157 ns, latest 3.578 to 3.489 ns, cells sg13g2_dlygate4sd1_1 sg13g2_buf_4 to sg13g2_buf_4 sg13g2_buf_2
    ECO: 3 nets touched
    PASS  insertion   func slow: 3.492 ns at u_drain.g_quad[2].u_receive.drain_ready_reg/CLK, at most 5.1 ns
    PASS  skew        func slow: 0.659 ns, earliest 2.833 ns at u_quad3/u_merge.accumulator[281]_reg/CLK, at most 0.7 ns
    PASS  interface   func slow: insertion 3.492 ns, +0.002 ns from release 1.2's 3.490 ns, within 0.05 ns

with a raster mean of 3.159 ns on the final database. The first trial of
the ECO stopped in the hold repair with ``EST-0104 inconsistent
parasitics state``, since a cell replaced in place leaves the
estimator's parasitics behind; the ECO now sets them up again before
its repairs, and a probe that replaced one balance cell showed the
repair passing that way and failing without it. A second review of the
change found DR-104 to DR-106, which are open: the ranking does not
count the flat skew, a miss prints no warning, and the marks are typed
again from the goals and the clock interface.

Run r55
=======

Run r55 (commit 02dcc06) is one ``make signoff`` from an empty build
folder in a fresh clone, started at 06:32:04 and not resumed, 2 hours 3
minutes (7,371 s) with a CI run beside it for part of the time. Its quad
and its top up to global routing repeat run r53's exactly (same
netlists, placement, trees and routes), and its ECO repeats the trial
on r53's routed top::

    ECO: clk_raster balance on sign-off's extraction, mean 3.241 to 3.157 ns, latest 3.578 to 3.489 ns, cells sg13g2_dlygate4sd1_1 sg13g2_buf_4 to sg13g2_buf_4 sg13g2_buf_2
    SIGNOFF PASS dcr_quad: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS dcr_top: 30 passed; not applicable: lock, rebuilt, faults, record
    0 of 19 own checks failed; 0 of 2 levels not signed off

Both levels are signed off, and every own check passed, so the design
is signed off at commit 02dcc06 with ``signoff/pending`` empty.

==========================================  ====================  ====================  ====================
figure                                      r51                   r53                   r55
==========================================  ====================  ====================  ====================
quad sign-off                               FAIL (hold)           PASS                  PASS
quad setup, slow                            +0.073 ns             +0.061 ns             +0.061 ns
quad recovery, slow                         +0.226 ns             +0.251 ns             +0.251 ns
quad hold, fast                             -0.018 ns             +0.040 ns             +0.040 ns
quad power on the workload, typical         21.27 mW              21.28 mW              21.28 mW
quad utilization (outline check)            51.38%                51.37%                51.37%
quad cells placed, cell area                21,863, 372,970 um2   21,859, 372,888 um2   21,859, 372,888 um2
top sign-off                                FAIL (levels)         FAIL (goals)          PASS
top setup, slow                             +0.220 ns             +0.230 ns             +0.230 ns
top hold, fast                              +0.043 ns             +0.044 ns             +0.049 ns
top's own power                             9.16 mW               9.23 mW               9.23 mW
static IR drop, top                         0.071%                0.084%                0.085%
mean arrival ``clk_raster`` (3.124-3.224)   3.201 ns              3.241 ns (missed)     3.159 ns
mean arrival ``clk_acq`` (2.489-2.589)      2.522 ns              2.533 ns              2.533 ns
mean arrival ``clk_reg`` (0.939-1.039)      0.992 ns              1.005 ns              1.005 ns
flat insertion delay (3.44-3.54)            3.691 ns (missed)     3.578 ns (missed)     3.492 ns
flat skew (at most 0.7)                     0.821 ns (missed)     0.745 ns (missed)     0.659 ns
flat setup, func and shift, slow            +0.073, +1.207 ns     +0.096, +1.025 ns     +0.096, +1.025 ns
flat hold, fast                             -0.006 ns (missed)    +0.049 ns             +0.049 ns
top cells placed, cell area                 12,609, 274,931 um2   12,578, 274,081 um2   12,577, 274,060 um2
==========================================  ====================  ====================  ====================

The top's latest raster register is now an ungated receive register of
the drain (``u_drain.g_quad[2].u_receive.drain_ready_reg``, 3.492 ns),
no longer an output entry behind its gate, and the flat skew has
0.041 ns to spare against the quad's earliest register (2.833 ns). The
top's worst setup path is the drain's read pointer into
``u_output.col_data[130]``, +0.230 ns.

The routed top and its clock cells by size (x4 cyan, x8 yellow, x16
red, gates magenta, delay cells white), and the spare cells of both
levels, green over the placed cells:

.. image:: img/r55_top_final.png

.. image:: img/r55_top_clock.png

.. image:: img/r55_quad_spares.png

.. image:: img/r55_top_spares.png

Hand-off views
==============

``make handoff HANDOFF_RUN=r55`` built the views from r55's routed top
and sign-off in about 3 minutes, every check passing (the slow model
within 2.7 ps of the top's own timing), and wrote
``runs/r55_handoff_manifest.txt``. ``make model-table HANDOFF_RUN=r55``
wrote the integration notes' model table from those models.

Not run
=======

``signoff run --release`` was not run for r55, so the release bars (the
system bench's own mutant score among them) were not judged. The
metal-only ECO rehearsal was not run on r55's databases. The extra-rule
DRC was not run. DR-104 to DR-106 are open: the routed balance ranks
sizes without the flat skew, prints no warning for a miss, and types
its marks again, and run r55 met every window without them. The tree
stage's wanted delays (raster 1.650 ns, acquisition 1.094 ns) now only
set the first balance, which the ECO corrects on the routed top.
