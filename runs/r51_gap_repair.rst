r51: the gap repair's second mend, laid out by one make signoff
================================================================

Run r51 lays out the gap repair of commit 27ce4f2 (a repair word carries
the time and levels of the word dropped beside it, and the folds that
write no tail wait while dropped transitions wait for their tail). It is
one ``make signoff`` of commit 903b6f6 in a fresh clone with an empty
build folder, started at 01:08:51 and not resumed. Runs r48, r49 and r50
were the same kind of run at the commits before it. Runs r48 and r49
each failed on a fault of the flow that the new placement showed, and run
r50 was stopped at the quad's detailed routing once r49's top had shown
the third fault, so that the next run would carry its fix as well. None
of their build folders was reused.

Run r48: the quad's tree window
===============================

Run r48 (commit 27ce4f2) stopped at the quad's tree stage::

    7_cts_tree: clk_raster registers at slow 1.979 to 2.918 ns (u_merge.level_closed\[2\]_reg to u_window.g_entry\[6\].entry\[32\]_reg), outside the tree window 1.58 to 2.18 ns
    Error: cts.tcl, 65 clk_raster registers outside the tree window

A trial placement of an earlier state of the same RTL had stopped there
as well (1.743 to 2.766 ns). The gate alignment connected each gate that
it moved straight to a tree net higher up, with the wire from that net's
driver to the gate. The gates moved in the first pass loaded the upper
nets, and every branch below them came later: with the means printed
per branch on the trial's scan database, the column queue's registers
went from about 1.96 to 2.385 ns between the passes and the ungated
registers' mean from 1.881 to 1.959 ns. In r48's second pass the
window's branches read 0.65 ns late, and no upper net had a load to
spare. A moved gate now hangs on a tap buffer (sg13g2_buf_8) placed at
the upper net's driver, and a late branch gives back a delay cell of an
earlier step before it moves (commit 7e108ed, specification 5.4.2). Run
on both scan databases, the stage then passed::

    7_cts_tree: clk_raster registers at slow 1.717 to 2.103 ns (...), within the tree window 1.58 to 2.18 ns   (trial)
    7_cts_tree: clk_raster registers at slow 1.721 to 2.050 ns (...), within the tree window 1.58 to 2.18 ns   (r48)

Run r49: a weak gate on a long net
==================================

Run r49 (commit 7e108ed) built the quad through both ECO rounds, and the
quad's sign-off failed on setup::

    fail setup/func/slow_1p08V_125C: -0.27626 ns (at least 0), u_column_queue.close_done_reg/Q to u_control.compare_live_reg/D; 2 of 5636 endpoints miss

On the path a sg13g2_nand3_1 (``_23701_``), which the kit has in no
larger size, drove 147 fF at a slew of 1.99 ns, 1.62 ns of the path,
under the 2.5 ns limit. The ECO repairs setup by sizing and pin swaps
only: its first round read -1.637 ns and reached +0.102 ns, and its
second round read -0.767 ns on sign-off's extraction of the first and
reached +0.052 ns by swaps that the routing then undid. The repair of
limits on the global routes now takes a slew margin of 60%, so every net
that slews over 1.0 ns at the slow corner is buffered (commit b584d43).
On r49's tree database it found 37 such nets, and setup at global route
read -0.279 ns against -0.463 ns, with the path out of the worst five.

Run r49 went on to the top, whose sign-off missed its three
clock-arrival goals, and flat timing missed the interface window::

    fail clock_arrival_clk_raster_func_slow_1p08V_125C_ns/min: 3.0746 (at least 3.124)
    fail clock_arrival_clk_acq_func_slow_1p08V_125C_ns/min: 2.4564 (at least 2.489)
    fail clock_arrival_clk_reg_func_slow_1p08V_125C_ns/max: 1.0453 (at most 1.039)
    FAIL  interface   func slow: insertion 3.413 ns, -0.077 ns from release 1.2's 3.490 ns, within 0.05 ns

The tree stage had balanced both trunk branches within 0.007 ns of their
wanted delays, as in run r47, but at global route the acquisition branch
stood 0.955 ns behind the quads' pins (r47: 1.012 ns) and the raster
branch 1.646 ns (r47: 1.677 ns). The routed trees of the new placement
are shorter than the placement estimate, as DR-80 and DR-84 feared. The
register clock, which has no balance, went from 0.989 to 1.045 ns
because its held-data branch fell 0.019 ns outside the held window and
was sized. The wanted delays were set again from r49's figures (raster
1.543 to 1.618 ns, acquisition 1.011 to 1.094 ns), and the register
clock's gated branches are now always held (commit 903b6f6,
specification 5.4.3). These values rest on r49's placement, which r51
repeats as long as the quad's views do not move the top's cells.

Run r49's figures
=================

Run r49 ran to the end of ``make signoff``, and its figures show what the
three fixes had to act on. Its own checks passed except flat timing
(setup from the quad's path above, and the interface window).

==========================================  ====================  ====================
figure                                      r47                   r49
==========================================  ====================  ====================
quad sign-off                               PASS                  FAIL (setup)
quad setup, slow                            +0.131 ns             -0.276 ns
quad hold, fast                             +0.018 ns             +0.011 ns
quad power on the workload, typical         21.09 mW              21.26 mW
quad utilization (outline check)            52.41%                51.36%
quad cells placed, cell area                22,471, 380,454 um2   21,873, 372,807 um2
quad cells synthesized                      16,506                16,132
top sign-off                                PASS                  FAIL (goals, levels)
top setup, slow                             +0.334 ns             +0.267 ns
top hold, fast                              +0.040 ns             +0.042 ns
top's own power                             9.29 mW               9.18 mW
mean arrival ``clk_raster``                 3.144 ns              3.075 ns
mean arrival ``clk_acq``                    2.519 ns              2.456 ns
mean arrival ``clk_reg``                    0.989 ns              1.045 ns
flat insertion delay                        3.486 ns              3.413 ns (missed)
flat skew                                   0.567 ns              0.591 ns
flat hold, fast                             +0.019 ns             +0.018 ns
==========================================  ====================  ====================

The quad synthesizes 374 cells smaller than r47's and routes 0.64
points below the utilization target, with the gap repair's second mend
(the list write side alone synthesized to 27,677 against 29,370 um2 in a
probe with the flow's ABC script, and its worst ``clk_acq`` path gained
1.1 ns of slack there, timed with ideal clocks and no wires).

Run r50
=======

Run r50 (commit b584d43) reached the quad's detailed routing. It was
stopped there once run r49's top had missed its goals, since the top's
fix had to be in the run that lays the design out, and run r51 started
from an empty build folder with it.

Run r51
=======

Run r51 repeats r49's quad up to the tree stage exactly (the same
netlist, placement and tree). The global-route repair then buffered the
slow nets, and the ECO rounds read much closer to sign-off than in r49::

    8_global_route_repaired: slow corner, setup WNS -0.279 ns, hold WNS -0.121 ns
    9_eco_before: slow corner, setup WNS -0.228 ns, hold WNS 0.093 ns
    9_eco: slow corner, setup WNS 0.102 ns, hold WNS 0.130 ns
    9_eco_second_before: slow corner, setup WNS -0.003 ns, hold WNS 0.132 ns
    9_eco_second_before: fast corner, setup WNS 2.547 ns, hold WNS 0.006 ns
    9_eco_second: fast corner, setup WNS 2.551 ns, hold WNS 0.010 ns

Setup now passes at sign-off (+0.073 ns), but hold into a tile SRAM's
data pin misses by 0.018 ns, where the ECO had read +0.010 ns::

    fail hold/func/fast_1p32V_m40C: -0.017814 ns (at least 0), u_column_queue.column_word[45]_reg/Q to u_tile_a.u_sram/A_DIN[45]; 1 of 5578 endpoints miss

The ECO repairs hold with 0.01 ns of margin, chosen when 0.05 ns took
196 buffers and crowded the SRAMs' pins (run r13), and run r47 passed
with +0.018 ns. The same pin had led the second round's hold repair
(-0.021 ns before it). The quad is therefore not signed off in this
run, and neither is the design.

==========================================  ====================  ====================
quad                                        r47                   r51
==========================================  ====================  ====================
sign-off                                    PASS                  FAIL (hold)
setup, slow                                 +0.131 ns             +0.073 ns
hold, fast                                  +0.018 ns             -0.018 ns
power on the workload, typical              21.09 mW              21.27 mW
cells placed, cell area                     22,471, 380,454 um2   21,863, 372,970 um2
raster mean arrival at the tree stage       1.957 ns              1.861 ns
==========================================  ====================  ====================

The second ECO round was run again on r51's ``9_eco`` database with the
SRAMs' raster clock pins given 0.04 ns more hold uncertainty, followed
by the finish stage, in a copy of the build folder. It added 13 hold
buffers (8 in r51), and sign-off's parasitics and slack checks on the
result passed::

    PASS  slack        36 of 36 items passed
    figures: period_ns=8.474 setup_slack_ns=0.10094 hold_slack_ns=0.043532

That setting is now the ECO's (commit 0067257). Only the two timing
checks ran on that database, and no whole run has used the setting.

The top of run r51, built against the quad's views of this run, failed
only the check that takes the quad's verdict. With the new branch
delays and the held register-clock branches its three means lie within
their goals:

==========================================  ====================  ====================  ====================
top                                         r47                   r49                   r51
==========================================  ====================  ====================  ====================
sign-off                                    PASS                  FAIL (goals, levels)  FAIL (levels only)
setup, slow                                 +0.334 ns             +0.267 ns             +0.220 ns
hold, fast                                  +0.040 ns             +0.042 ns             +0.043 ns
top's own power                             9.29 mW               9.18 mW               9.16 mW
static IR drop                              0.090%                -                     0.071%
mean arrival ``clk_raster`` (3.124-3.224)   3.144 ns              3.075 ns              3.201 ns
mean arrival ``clk_acq`` (2.489-2.589)      2.519 ns              2.456 ns              2.522 ns
mean arrival ``clk_reg`` (0.939-1.039)      0.989 ns              1.045 ns              0.992 ns
cells placed, cell area                     12,583, 273,853 um2   12,495, 274,161 um2   12,609, 274,931 um2
==========================================  ====================  ====================  ====================

Flat timing did not follow. The raster mean rose 0.126 ns for the 0.075
ns asked, and the top's own raster registers spread further past it, so
the flat interface and skew checks failed where r49 had met the skew,
and flat hold at the fast corner read -0.006 ns::

    FAIL  skew        func slow: 0.821 ns, earliest 2.869 ns at u_quad3/u_merge.accumulator[281]_reg/CLK, at most 0.7 ns
    FAIL  interface   func slow: insertion 3.691 ns, +0.201 ns from release 1.2's 3.490 ns, within 0.05 ns
    FAIL  hold        func fast: WNS -0.006 ns, TNS -0.025 ns

On r49's figures no raster delay meets the mean goal (at least 3.124
ns) and the insertion window (3.44 to 3.54 ns) together: at the delay
that brings the insertion delay to 3.490 ns the mean would read about
3.11 ns. The top's own raster registers must spread less past their mean
(release 1.2: 0.316 ns; r49 0.338 ns and r51 0.49 ns), which is DR-80's
cause and is not mended. The other 18 own checks passed, among them the
outline check (quad utilization 51.38%), the gap limit test and the
close latency.

Not run
=======

``signoff run --release``, ``make handoff``, the model table and the
pictures were not made for runs r49 and r51, since neither passed
sign-off. The metal-only ECO rehearsal was not run. ``runs/signoff.csv``
still holds run r47's figures. No run has combined the ECO's hold
setting of commit 0067257 with the top's present branch delays.
