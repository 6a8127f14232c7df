===========================================
r30: the quad's raster pipeline redesigned
===========================================

Run r30 takes the quad's new raster pipeline (specification, sections
2.4 and 2.5) from its first synthesis through sign-off. Release 1.0's
sign-off (runs r24 and r28) missed setup by 0.369 ns in four path
families at once, and the trials of run r29 showed the cause in the
pipeline: decode and the lead compare in one cycle, and a close decision
whose consumers lay in strip B. Each step below ran the quad from
synthesis to global route in build folders of this checkout, at four
threads a stage (eight in placement), and was judged there by family with
``flow/lib/families.tcl`` before the next change was written. The last
step was routed and signed off.

Steps
=====

The flow's own slack after the clock tree and at global route (platform
wire values, after the stage's repair) is listed for each step below.

========  ===========================================================  ============  ===========
step      change                                                       tree (ns)     GR (ns)
========  ===========================================================  ============  ===========
1         decode stage, registered record times, window accept on      -0.070        -0.982
          this cycle's consumption, close_done (LOOKAHEAD 4)
2         close_done, the column word and compare_live placed at       +0.295        -0.450
          strip A's south edge; status counters from registers
3         word reads held on the SRAM outputs in place of a skid and   +0.231        -0.769
          pair swap; decoded carry added behind the register
4         LOOKAHEAD 5 (16,105 cells)                                   +0.030        -0.490
5         LOOKAHEAD 4 again, status copies from the counters           +0.081        -0.842
6         room for a close in one register that the close selects      +0.045        not run
7         room and flush target test registered for both outcomes      +0.590        -0.101
          and held with close_done; trunk cell placer searches
          nearby rows
8         the same with the room and flush registers free              +0.491        -0.259
9         held again; drain takes a tile in its last write cycle       +0.358        -0.103
10        compare enable up in FLUSHED                                 +0.446        +0.283
========  ===========================================================  ============  ===========

Step 1 found the worst paths at the merge and the column word, which
started at ``u_control.state`` through the compare enable and ended 1.06
ns later at an ``o21ai_1`` driving the column word's register in strip B.
Step 2 placed those registers in rows above the merge (a fence region
for them made the global placer diverge with GPL-0305, so they are
placed by the floorplan and held through global placement). Step 3 found
the decode stage behind 2.4 ns of skid head and pair-swap selection;
the write side writes whole words, so the read side reads one word a
cycle at one address in both banks and the swap is gone. Step 4 gave the
size that section 6 of the specification compares. Step 5's global route
read -0.842 ns and TNS -138 ns, and the path showed why: the close gate
had moved to the side region beside list bank 1, drawn there by the room
for a close, which read ``close_done`` and the tile state in strip B::

    2.417  250.6   756.0  u_column_queue.close_done_reg/Q
    2.902  789.6   389.3  side_buffer_09350/X          (side region)
    3.580  372.5   291.1  _13623_/X                    (strip B)
    7.314  695.0   536.8  _13639_/Y  sg13g2_a221oi_1   (the close gate)
   10.091  349.9  1103.8  u_compare.column_reached_reg/D

Step 6 registered the room with the close selecting its next value at
the register, and the placer put that select in strip B. Step 7 registers
the room and the flush's target test for both outcomes of the cycle's
close, so ``close_done`` only picks one value and the close gate reads
registers held in strip A. Its first run stopped at global route when the
clock root buffer, placed beside the held registers, found no reachable
place along its row; the trunk cell placer now also searches eight rows
each way. Step 8 left the room and flush registers free and the close
gate went back to the side region. An independent review of the plan
found that a tile change lost a cycle at every second change (design
review DR-33): the drain saw a tile full only from the cycle after its
last write. Step 9 lets the drain take it in that cycle. The compare
enable's register read the flush's end through the state machine in its
own cycle (-0.297 ns with fitted wires); step 10 keeps it up in FLUSHED,
where nothing can be consumed or closed.

Families
========

The worst setup slack of each register family at the slow corner, after
the clock tree (placement estimate) and on the global routes read with
the wire values fitted to sign-off's extraction, in step 10::

    family            tree      GR fitted
    window_flags      +0.801    +0.361
    window_entries    +3.066    +2.801
    merge             +0.971    +0.525
    column_word       +1.057    +0.588
    column_queue      +0.515    +0.255     (room registers)
    compare_other     +2.111    +1.626     (close loop)
    decoder           +0.912    +0.317
    list_read         +0.765    +0.439
    status            +0.629    +0.273
    control           +1.124    +0.508

The families that missed at sign-off in release 1.0 compare as follows.

======================  =====================  ===================
family                  r28 sign-off (ns)      r30 GR fitted (ns)
======================  =====================  ===================
window flags            -0.369                 +0.361
tiles_begun             -0.284                 +0.255 (column queue)
merge accumulators      -0.225                 +0.525
window entries          -0.134                 +2.801
======================  =====================  ===================

.. image:: img/r30_quad_global_route.png

The picture shows step 10's placement at global route: strip A holds the
decode, window, comparators and merge, with the held close registers in a
band at its south edge, and strip B the tile ports, drain and status.

Routing, ECO and sign-off
=========================

Step 10 went through detailed routing (0 violations after the router's
passes, 19 minutes 27 seconds beside other jobs), one antenna round (0
nets over the rule), the ECO on sign-off's parasitics of the routed quad,
the GDS and ``signoff run --record``. The ECO read setup +0.094 ns and
hold +0.008 ns at the fast corner before its repair, found no setup
violation, and inserted 2 hold buffers. Sign-off then read::

    fail hold/func/fast_1p32V_m40C: -0.019925 ns (at least 0), rec_data[8] to
         u_list_write.word_data[8]_reg/D; 23 of 5362 endpoints miss

The ECO had read the record inputs' hold 0.028 ns better than sign-off,
on the hold buffers it had routed. The ECO now raises the acquisition
clock's hold uncertainty by 0.04 ns in its own session. It then inserted
62 hold buffers, and sign-off read every timing item passing:

=======================  =============  =============
figure                   first ECO      second ECO
=======================  =============  =============
setup at slow            +0.094 ns      +0.094 ns
hold, worst corner       -0.020 ns      +0.020 ns
hold buffers             2              62
cell area                372,386 um2    373,370 um2
=======================  =============  =============

The ECO made no setup move, so no rerouted net's estimate entered its
setup figure; the 0.39 ns by which run r29's ECO read its rerouted nets
better than sign-off did not arise. The hold margin above is the margin
that its rerouted hold buffers needed here.

The quad's sign-off then failed only on the pending row of its slack,
which no longer had a miss under it, and the row was removed.

LOOKAHEAD
=========

With the quad signed off at ``LOOKAHEAD`` 4, one ``make signoff`` in
this checkout went on through the top and the project's own checks.
Everything passed except two items::

    dcr_quad: SIGNOFF PASS dcr_quad: 29 passed
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    FAIL  utilization    dcr_quad 50.63 %: 20908 cells of 373365 um2 on 737452 um2
          of core less 4 macros and halos, target 52 % within 1 point

The top's mutant draw left five survivors, among them the comparator
array's last reached flag held at 0 (``flag_next[3]``). The testbench's
held-close case consumes records four columns ahead while both tiles are
full; at 4 those records lie beyond the window, so no run reaches that
flag. The testbench is fixed, so no test can be added to it, and an
extra bench does not count at a release. At 5 the same draw catches 26 of
30 (survivors: ``base_carry`` without reset, the start's state term, the
flush target's tile compare and a bit of the gap repair's carry), and the
top's mutant check passes.

A variant at 4 with the mapper's extra area recovery dropped (pin
permutation, eight area-flow rounds and an area-edge weight of 50, which
were added when the RTL had outgrown the outline) grew the synthesized
area by 0.7 %, and its sign-off read setup +0.001 ns and one clock pin's
slew at 150.65 ps (at most 150); it was not taken.

``LOOKAHEAD`` 5 is therefore the release's. After the tree and on the
fitted global routes its families read as follows::

    family            tree      GR fitted
    window_flags      +0.940    +0.522
    window_entries    +3.350    +2.731
    merge             +0.742    +0.148
    column_word       +1.080    +0.448
    column_queue      +0.384    +0.063     (room registers)
    compare_other     +2.109    +1.687     (close loop)
    decoder           +1.287    +0.808
    list_read         +0.860    +0.746
    status            +1.229    +0.648
    control           +1.039    +0.507

The flow read setup +0.386 ns after the tree and +0.101 ns at global
route, with 394,039 um2 of cells on the rows after the tree (54.45 %). The
room registers stay 0.016 ns short of +0.4 ns after the tree, and the
merge and the room registers come within 0.15 ns of zero on the fitted
global routes.

Not checked
===========

The steps ran on one machine with other jobs beside them, so their
run times are not comparable. Steps 1 to 9 stopped at global route or
before. Step 4's figures rest on its own RTL, before steps 5 to 10. The
routed, signed-off quad and the top of this record are at ``LOOKAHEAD`` 4;
runs r31 and r32 route and sign off ``LOOKAHEAD`` 5.
