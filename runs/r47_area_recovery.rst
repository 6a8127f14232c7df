r47: buffer area recovery in the quad's timing ECO
==================================================

Run r46 left the routed quad at 53.04% utilization, 0.04 points over its
window of 52% within one point, with every other quad check passing.
Run r47 takes the quad back inside the window by sizing down data
buffers in its timing ECO, and builds everything that depends on the
quad again. It continues run r46's build folder in a fresh clone of
commit 329f481: the quad's stages up to ``8_route_unrepaired`` are run
r46's, and ``make signoff`` rebuilt the quad's antenna stage, both ECO
rounds, its final database and views, the top from its floorplan, both
sign-offs and every own check. No stage was marked up to date by hand.
The make ran from 19:28 to 20:33 (64 minutes), and sign-off of both
levels and the own checks ran again from 20:38 to 20:57 once
``signoff/pending`` had lost its two rows (below).

Cause and fix
=============

Counted by master in r46's final database, the quad holds 64,772 um2 of
buffers. On r46's routed quad with sign-off's parasitics, 1,429 data
buffers at drive 2 to 16 had more than 1 ns of setup slack at their
output, and 978 of them more than 2 ns. The quad's ECO script
(``flow/dcr_quad/eco.tcl``) now sizes each data buffer down one drive
step where its output keeps 2 ns
of setup slack and 0.1 ns of hold slack, keeps the step only where the
output still has 2 ns and no pin of its net slews over 0.5 ns, and
fails if a slew or capacitance limit is newly missed. The last hold
repair of the round follows. On r46's database this took 653 buffers
and 3,879 um2 off, with setup (+0.144 ns) and hold (+0.011 ns) unchanged
in a fresh timing session (specification, section 7.2).

The swaps are made with ``replace_cell``, outside the resizer, and the
timer does not propagate the crossings' exception states again after
them: the first trial read a worst setup slack of -7.5 ns on crossing
paths that ``report_checks`` could not find, while a fresh session read
+0.144 ns. The script invalidates the arrivals after each batch of swaps,
after which both agree.

Stops
=====

The first start ran the quad's first ECO round with the second round's
``ECO_FROM`` and ``ECO_TO``: a target's exported variables also reach
the prerequisites that it brings up to date, so the first round read its
own old database and wrote the second round's. From an empty build
folder it would have found no ``9_eco.odb``. The ECO and finish stages
of both levels now take their inputs in the recipe (commit 1232822). The
run was stopped in its first round.

The second start rebuilt the whole quad from synthesis, because a
``git reset --hard`` in the clone, after the files had been dated by
their commits, wrote every file again with the current time. It was
stopped at the quad's tree stage, and run r46's build folder was copied
in again.

The third start stopped at the extraction of the quad's final database::

    fail slow_1p08V_125C: 4 of 22217 loaded nets have no or partial parasitics (unrouted or open?): column_word\[55\], u_control.force_without, clknet_leaf_21_clk_raster_regs, net12422

All four nets end at ``u_control.force_without_reg``, a listed register
that stands FIRM from placement on. The legalization in the antenna
round of the second ECO round locked only PLACED cells, so it flipped
the register from MY to R0 at its place and set it PLACED, and the
router did not follow its moved pins. The ECO rounds, the quad's antenna
stage and the top's routing stage now lock FIRM cells as well and give
each cell its own status back, and the ECO also reroutes the nets of a
cell whose orientation changed (commit 329f481). Since the quad's
antenna stage changed, it was run again from ``8_route_unrepaired``.

Results
=======

Both ECO rounds sized buffers down, and the second round repaired the
hold that the first round's routing had cost::

    9_eco_before: slow corner, setup WNS -0.256 ns, hold WNS 0.042 ns
    ECO: 646 data buffers sized down, 3833.8 um2 recovered
    9_eco: slow corner, setup WNS 0.147 ns, hold WNS 0.042 ns
    9_eco_second_before: fast corner, setup WNS 2.650 ns, hold WNS -0.005 ns
    ECO: 156 data buffers sized down, 907.2 um2 recovered
    9_eco_second: fast corner, setup WNS 2.655 ns, hold WNS 0.016 ns

The outline check now passes::

    PASS  utilization    dcr_quad 52.41 %: 22471 cells of 380454 um2 on 725892 um2 of core less 4 macros and halos, target 52 % within 1 point

The quad's standard-cell area, counted by master in the two final
databases (fill left out), is given below.

===================  ============  ============  ============
cells                r46 (um2)     r47 (um2)     change
===================  ============  ============  ============
buffers              64,772.3      60,038.5      -4,733.8
delay cells          8,932.3       8,932.3       0.0
flip-flops           171,651.3     171,651.3     0.0
other logic          136,809.4     136,803.9     -5.5
antenna diodes       925.3         1,083.2       +157.9
tie cells            1,945.0       1,945.0       0.0
total                385,035.6     380,454.3     -4,581.3
===================  ============  ============  ============

In the first sign-off of r47, the top failed only on its ``pending``
item: its mean ``clk_acq`` arrival met the goal, so nothing failed under
the listed row. Flat timing met the skew limit as well::

    fail pending/clock_arrival_clk_acq_*: nothing fails under the pending row dcr_top:goals:clock_arrival_clk_acq_*: remove the row
    PASS  skew        func slow: 0.567 ns, earliest 2.919 ns at u_quad3/u_window.g_entry[1].entry[14]_reg/CLK, at most 0.7 ns
    PASS  interface   func slow: insertion 3.486 ns, -0.004 ns from release 1.2's 3.490 ns, within 0.05 ns

Both rows were taken out of ``signoff/pending`` (commit 93e5e7d), and
both sign-offs ran again on the same databases. The top's tree plan did
not change in this run. The top was built again against the quad's new
views, and its tree, built again for the new placement, landed inside
the windows, so the cause of DR-80 and DR-84 stands.

==========================================  ====================  ====================
quad                                        r46                   r47
==========================================  ====================  ====================
sign-off                                    PASS                  PASS
setup, slow                                 +0.148 ns             +0.131 ns
recovery, slow                              +0.490 ns             +0.515 ns
hold, fast                                  +0.011 ns             +0.018 ns
power on the workload, typical              21.13 mW              21.09 mW
static IR drop                              0.143%                0.142%
utilization (outline check)                 53.04% (missed)       52.41%
cells placed, cell area                     22,441, 385,036 um2   22,471, 380,454 um2
full islands and satellites                 22 and 13             22 and 13
listed registers beyond 40 um               0 of 91               0 of 91
worst cell from a full island               148.17 um             148.17 um
==========================================  ====================  ====================

==========================================  ====================  ====================
top and flat                                r46                   r47
==========================================  ====================  ====================
sign-off                                    FAIL (goals, open)    PASS
setup, slow                                 +0.645 ns             +0.334 ns
hold, fast                                  +0.037 ns             +0.040 ns
top's own power                             9.23 mW               9.29 mW
static IR drop                              0.083%                0.090%
mean arrival ``clk_raster``                 3.128 ns              3.144 ns
mean arrival ``clk_acq``                    2.454 ns              2.519 ns
mean arrival ``clk_reg``                    1.034 ns              0.989 ns
flat setup, func and shift, slow            +0.148, +1.359 ns     +0.131, +1.353 ns
flat hold, fast                             +0.022 ns             +0.019 ns
flat insertion delay                        3.517 ns              3.486 ns
flat skew                                   0.882 ns              0.567 ns
full islands and satellites                 31 and 35             31 and 38
listed registers beyond 40 um               0 of 272              0 of 272
cells placed, cell area                     12,908, 280,323 um2   12,583, 273,853 um2
==========================================  ====================  ====================

The verdicts of the second sign-off, after which the own checks ran
again on the same databases and all 19 passed::

    dcr_quad: SIGNOFF PASS dcr_quad: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    dcr_top: SIGNOFF PASS dcr_top: 30 passed; not applicable: lock, rebuilt, faults, record
    0 of 19 own checks failed; 0 of 2 levels not signed off

The quad's worst setup path runs from ``u_window.count[1]_reg`` to
``u_list_read.commit_word[9]_reg`` (+0.131 ns), and its worst hold path
from ``u_status.u_dropped_sync.stage[34]_reg`` to
``u_compare.width[2]_reg/SCD`` (+0.018 ns, fast corner). The mutants and
coverage are those of r46 (quad 28 of 30 and 17 of 20, top 27 of 30 and
20 of 20; coverage 99.5% and 98.4% at the quad, 99.7% and 99.0% at the
top). The clone has no locked copy of the limits beside it, so ``lock``
was not applicable there; CI compares it. ``record`` wrote each level's
figures to ``runs/signoff.csv``, which is committed with this record.

.. image:: img/r47_quad_spares.png

.. image:: img/r47_top_spares.png

Hand-off views
==============

``make handoff HANDOFF_RUN=r47`` built the views from the routed top and
its sign-off, and every view check passed
(``runs/r47_handoff_manifest.txt``). The timing models matched the top's
own timing to 2.8 ps at most (``rec_armed``, slow corner). ``make
model-table HANDOFF_RUN=r47`` wrote the integration notes' model table
from them.

Release bars
============

``signoff run --release`` ran on the same databases at both levels,
each with an ``--out`` of its own, from 20:59 to 21:11::

    SIGNOFF PASS dcr_quad: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS dcr_top: 31 passed; not applicable: lock, rebuilt, faults

``record`` compared each level's figures with ``runs/signoff.csv`` as
the first sign-off had written it (18 and 19 items). The clone has no
locked copy of the limits beside it, so ``lock`` was not applicable.

Not run
=======

The metal-only ECO rehearsal was not run on these databases. The layout
was not built by one ``make signoff`` from an empty build folder: the
quad's stages up to detailed routing come from run r46, which was
resumed five times after fixes of the flow.
