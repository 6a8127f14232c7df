===========================================
r29: quad setup trials on the release build
===========================================

Run r29 is a set of trials against the quad's setup miss, each started
from a copy of run r28's quad build (commit 4293dfe) in a folder of its
own, so that only the changed stages ran again. None closed the miss and
none is taken. Every figure is sign-off's where a trial reached sign-off
(``signoff run signoff/dcr_quad.toml`` on the trial's GDS), else the
flow's own. Trials E and F change the RTL in a copy only.

Where the time goes
===================

A probe read every raster register's worst setup slack into its D pin
and out of its Q pin on r28's tree-stage database (placement estimate
with the fitted wire values, slow corner). The groups that sign-off
reports as misses are all short on both sides or fed by registers that
are::

    group                                  regs    in (ns)   out (ns)
    u_decoder.base_time, bits 0 to 9         10     +2.22     +0.15
    u_compare.boundary, low bits of each     42     +2.30     +0.11
    u_list_read.fetched_first/second         64     +0.14     +0.22
    u_window.g_entry[].flag                  48     +0.11     +0.26
    u_window.g_entry[].entry                328     +0.22     +0.59
    u_merge.accumulator                     325     +0.47     +3.25

From the fetched registers the worst paths end at the window entries'
upper time bits (+0.22 ns) and at the flags (+0.55 ns); from the base and
boundary bits at the flags (+0.15 ns). In r28's sign-off the same four
families miss: flags -0.369 ns, the column queue's ``tiles_begun`` -0.284
ns, merge accumulators -0.225 ns, window entries -0.134 ns. Each loses
0.35 to 0.5 ns between the tree stage and sign-off.

Trials
======

===  ========================================================  ================================================
id   change                                                    outcome
===  ========================================================  ================================================
A    useful skew at the tree stage: a register short of        tree stage -0.179 ns (r28 -0.141); global route
     time on one side and with spare on the other is clocked   -0.484 ns, TNS -7.3 ns, with B's repair (B alone
     up to 0.45 ns earlier or later, within the tree's spread  in r26: -0.410 ns, TNS -6.2 ns). Hold at the base's
     of arrivals, leaving 0.1 ns of hold                       outputs kept its low bits in place; 39 registers
                                                               moved earlier, 166 later
B    r26's fitted wire values and a sizing repair at global    global route -0.410 ns; detailed routing clean in
     route, taken through routing, ECO and sign-off            16 minutes; ECO -0.572 to -0.016 ns estimated;
                                                               sign-off -0.355 ns (42 endpoints, TNS -6.22 ns),
                                                               but ``u_bank1.u_sram/B_DOUT[25]`` 74.5 fF (at
                                                               most 64) and a clock pin's slew 173 ps at typ (at
                                                               most 150) fail
C    a second ECO round on r28's routed quad with sign-off's   ECO read -0.369 ns, as sign-off; repair to +0.001
     parasitics of that database                               ns estimated, 206 nets touched; sign-off -0.388 ns
                                                               (70 endpoints, TNS -8.62 ns), and one antenna
                                                               (ratio 228.4 on Metal3)
D    the ECO with a setup margin of 0.35 ns                    repair reached +0.228 ns estimated, then stopped on
                                                               RSZ-0074 twice on one net; no database
E    ``LOOKAHEAD`` 4                                           15,358 cells and 249,000 um2 synthesized (5: 16,732
                                                               and 265,197); routed utilization estimated at
                                                               49.75 %, under 52 % by more than the point allowed;
                                                               tree stage -0.013 ns; the global-route stage found
                                                               no place for a clk_acq trunk cell and stopped
F    E with each column's lead in a register (33 bits for      15,675 cells, 255,000 um2; floorplan check 40.27 %
     each of six columns), kept equal to the base's lead over  placed (passes), routed estimated at 51.13 %; the
     each boundary by adding the accepted records' prefix sum  bench passed all 16 items with an assertion of that
     and shifting with the boundaries; the start value from a  equality in every cycle, and failed on all 12 runs
     register of -START_TIME                                   with the assertion off by one; global route -0.690
                                                               ns, TNS -69.7 ns (r28: -0.642, -60.7); sign-off's
                                                               parasitics of the routed quad read -1.278 ns
                                                               before the ECO (r28: -0.585), which then stopped on
                                                               RSZ-0074
G    after global placement, the cells of the close            the 7 cells that read strip A moved there (8 with
     decision's fan-in that read strip A (from the boundary    their neighbours); global route -0.743 ns, TNS
     clock gate's enable back to registers) moved into strip   -142.1 ns, then -0.647 ns, TNS -98.6 ns (r28:
     A and held while the placement was refined               -0.642, -60.7): the placer's refinement skipped
                                                               (GPL-0156, every cell placed), and the close net
                                                               still reached strip B for the column queue. With
                                                               the held cells fixed in a second full global
                                                               placement the close gate and its fanout stayed in
                                                               strip A: -1.203 ns, TNS -27.8 ns, led by the
                                                               CONSUMED counter in strip B (-1.20 ns, through
                                                               a 0.84 ns hold delay cell, the snapshot branch
                                                               0.074 ns after the counters) and the flags (-0.61
                                                               ns). At the tree stage the flags, entries, merge,
                                                               column words and base gained 0.05 to 0.52 ns.
                                                               With the snapshot branch allowed no lateness its
                                                               gate went one step further up (-0.350 ns) and the
                                                               copies led at -0.867 ns, TNS -25.7 ns
H    setup repair at the tree stage allowed to buffer, up to   tree stage -0.202 ns (r28 -0.141); global route
     1% of the cells                                           -0.723 ns, TNS -33.2 ns (r28 -0.642, -60.7)
I    the ECO's setup repair allowed to buffer, up to 1% of     every buffering move failed (RSZ-0075
     the cells                                                 makeBufferedNet, 189 times), so the ECO sized
                                                               only; sign-off -0.362 ns (106 endpoints, TNS
                                                               -12.69 ns)
===  ========================================================  ================================================

The ECO resizes the cells on the worst paths, and their nets are routed
again. In C its estimate for the touched nets (fitted wire values on their
global routes) read 0.39 ns better than sign-off's extraction of the new
routes, so each round ends about where it began. The resizer also stops
with RSZ-0074 on nets whose pins share one or two gcells: rerouting net6593
left the same route, and in C the repair went on only after its driving
buffer was removed. That change of the ECO stage is not taken either.

Cause
=====

The slowest cells on the flags' path at sign-off are single-drive
complex gates (``a221oi_1`` 0.44 to 0.61 ns, ``nand3_1`` 0.57 ns on 45 fF,
``o21ai_1`` 0.52 ns). The kit has no stronger version of ``a221oi``,
``a22oi``, ``nand3``, ``o21ai`` or the XOR gates, so sizing cannot speed
them, and buffering their loads at the tree stage (H) or in the ECO (I)
did not gain either.


The four families are each 0.13 to 0.37 ns short at sign-off and no one
change reaches all of them. At ``LOOKAHEAD`` 5 the 231 flip-flops of
registered leads (about 14,700 um2) do not fit the frozen outline, whose
placed utilization is 41.67 % against the floorplan check's 41.94 %, and
``LOOKAHEAD`` 4 alone leaves the quad under its utilization target. Trial
F fits both, but a registered lead moves the carry chain rather than
removing it: its update adds the accepted records' prefix sum, which the
decoder forms from the fetched registers, so two carry chains follow each
other in one cycle, and those paths led at global route and after
routing. The close loop's families (``tiles_begun`` and the merge) are
one cycle by the specification and none of these changes touches them. A
broad gain, such as a mapping that does not relax every path to the
deepest one's level count, costs area that the outline does not have (run
record r20).

Not checked
===========

Trials A, D, E and G stopped before detailed routing or a database, and
F at the ECO. For E and F the trunk cell placer was given the rows next to a
cell's own; that change is not taken either. No
trial ran the top, flat timing or the bench; B and C ran only the quad's
sign-off. Trial A's moves were not checked against the flat skew target.
