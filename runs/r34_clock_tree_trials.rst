=====================================================
r34: clock-tree trials at the tree stage, both levels
=====================================================

Release 1.2's trees are the tree builder's choice at every level: an x16
buffer everywhere and an H-tree under each clock gate. Run r34 is the set
of tree-stage trials that chose release 1.3's trees (specification,
section 5.4). Each quad trial runs the committed tree stage
(``flow/stages/cts.tcl``) with one change to the quad's clock script, on
one scan database built by the flow from release 1.2's RTL. Each top
trial does the same with the top's clock script on one top scan database
under release 1.2's quad views. Nothing here was routed. The figures are
the stage's own, at the slow corner with placement parasitics.

Power estimate
==============

The tree stage now reports the power of every clock cell at the typical
corner (``report_clock_power``). The ports' own trees toggle at every edge.
Each gate's output is given its share of the clock's edges on the bench's
workload, from sign-off's power check of run r33, and the power analysis
carries it through the branch. On release 1.2's routed quad with sign-off's
typical parasitics the estimate read 10.535 mW, against 10.43 mW for the
same cells in sign-off's own table (``power/instances.tsv``), so it stands
for sign-off within 1% on routed wires. The first version scaled the gated
branches by their share after the analysis had already scaled them, and
read 8.26 mW there; trial T2's power figure below comes from it and is low.

Where release 1.2's power goes
==============================

Sign-off's table of run r33 sorted by tree::

    clk_raster own tree         153 x16 + 2 x8    4.19 mW
    clk_acq own tree             56 x16           1.30 mW
    gated raster branches       564 x16 + 3 x8    4.49 mW
    gated acquisition branches   38 x16           0.28 mW
    clock gates                  36               0.15 mW

A gate with 64 registers had 25 buffers: the tree builder clusters the
registers in eights, then builds four H levels and repeaters over them.
Nine buffers serve (one driver and eight leaves). The 596 ungated raster
registers alone draw 2.94 mW, and the 1,757 gated ones 3.33 mW.

Quad trials
===========

The baseline row is release 1.2's clock script on the same database.
Area counts every standard cell after the stage's repair. Power is the
estimate of the clock cells. Latency is ``report_clock_latency``'s range
over every clock pin, SRAMs included.

=====  ==============================================  ===========  =====  ===============  =====
trial  trees                                           area (um2)   mW     clk_raster (ns)  WNS
=====  ==============================================  ===========  =====  ===============  =====
base   release 1.2: x16 everywhere                     390,954      10.64  1.503 to 2.060   0.330
T1     root x16, levels x8, leaves x4                  379,072      7.44   1.579 to 2.278   0.422
T2     x8 everywhere                                   371,916      5.35   1.570 to 2.088   0.385
T3     root x16, levels and leaves x4                  378,419      6.87   1.864 to 2.657   0.348
T6     T1, compact trees for gates at 45% and over     372,182      5.47   1.517 to 2.344   0.421
T9     T6, gates clustered in fours, quiet gates x16   375,350      5.66   1.502 to 2.387   0.381
T12    T9, gates aligned with the ungated registers    376,831      5.69   1.558 to 2.387   0.479
T13    T12, delay cells where a step overshoots        376,141      5.75   1.574 to 2.341   0.368
T16    T13, boundary branch to the tree builder        375,343      5.73   1.513 to 2.267   0.340
=====  ==============================================  ===========  =====  ===============  =====

The routed quad must hold 51% to 53% of its core less macros and halos
(737,452 um2), so it needs at least 376,100 um2 of cells after routing,
about 374,400 um2 after the tree stage. T2 and T6 fall under it. The
window, not the power, bounds the trees (DR-43, DR-53). In T6 the compact
trees cut the busy branches to a fifth of their power: the column queue's
from 0.469 mW (T1) to 0.102 mW, each merge register's from 0.25 to 0.08 mW.
T9 gives the quiet branches (under 25% of the edges) back their x16
buffers, which costs 0.19 mW and holds 3,200 um2.

The tree builder puts the clock gates on a tree of their own. With its
stock clustering, four gates shared one x4 leaf net across the whole quad,
and the merge register's branch came 0.31 ns after the ungated registers.
Clustering the gates in fours within 100 um (T9) ended that. One level of
that tree is 0.3 to 0.5 ns, so moving a gate up one level overshoots: the
drain queues went from 0.23 ns late to 0.29 ns early. T13 puts a
``sg13g2_dlygate4sd1_1`` of about 0.23 ns ahead of a gate after such a
step, and every branch then lay within its limits. A second tree build in
one session stops the tree builder's buffer characterization
(``[ERROR CTS-0065] Normalized values in the LUT should be in the range``),
so the quiet branches are sized after the one build by swapping their
buffers to x16.

The compare boundary's compact tree (231 registers, one x8 driver over
four x8 buffers) spread 0.2 ns over strip A and held the quad's latest
registers at 2.34 ns. From T16 a compact tree takes at most 100
registers, and the quad's raster registers lie at 1.593 to 2.159 ns,
inside the tree window of 1.48 to 2.18 ns that the second review derived
(DR-47).

Top trials
==========

TOP0 is release 1.2's clock script on the new top scan database.

=====  ==========================================  =====  ===============  ==============  ========
trial  trees                                       mW     own registers    mean (SDC)      clk_reg
=====  ==========================================  =====  ===============  ==============  ========
TOP0   release 1.2                                 6.21   2.722 to 3.084   2.825           0.937
TOP2   sized, compact at 5%, all gates aligned     3.65   2.736 to 3.134   2.767           1.014
TOP3   TOP2, quiet gates not aligned, new balance  3.66   2.736 to 3.223   2.808           1.014
TOP4   TOP2, aligned with their sources, balance   3.67   2.818 to 3.134   2.828           1.014
=====  ==========================================  =====  ===============  ==============  ========

Leaving the quiet snapshot gates where the tree builder hangs them (TOP3)
put the top's latest register 0.14 ns after release 1.2's, which would move
the flat insertion delay; aligned, it stays 0.05 ns from it (DR-50). The
balance of TOP4 asks for release 1.2's offsets, 1.635 and 1.071 ns, in
steps down to 0.10 ns (DR-49), and lands the SDC's mean raster arrival
within 0.003 ns of TOP0's. The register clock's tree reads 0.077 ns late
in every new trial, since the tree builder put a third x16 delay buffer
ahead of its register tree where release 1.2 had two; it is judged after
routing.

Not run
=======

No trial was routed. The quad's figures after routing come from run r35.
The tree-stage estimate of the top models each quad by release 1.2's
routed register arrivals (1.305 to 1.821 ns behind the clock pin at slow),
since the new quad was not routed when the top trials ran.
