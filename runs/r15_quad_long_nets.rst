=========================================================
r15: quad long nets and antennas, trials at global route
=========================================================

Run r13 left 108 quad nets over the antenna ratio, and the quad's detailed
routing takes three hours, with single router workers holding late passes
for up to half an hour. Both point at long wires. This run is a set of
trials at global route (E1 to E15) on copies of run r11's quad databases,
one change at a time, at 3 threads. No trial was taken through detailed
routing, so every statement about the router below is inferred from
global-route figures. The rerun of r11 (E1) gave a byte-identical tree
stage and the same global route, so the trials start from the same point.

A long net here is a signal net whose pin box, width plus height, exceeds
400 um (pin positions from the terminals' shapes, so SRAM pins come from
their LEF). r11's global route has 462 of them, with 294 mm of pin-box
length.

Where the long nets come from
=============================

================================================  =====  ===========
group                                             nets   length (um)
================================================  =====  ===========
strip A to a side-region buffer (tree stage)      89     73,521
side-region buffer out to strip A or B            71     48,579
within strip A                                    148    78,614
SRAM inputs                                       46     27,495
reset trees                                       14     9,721
test enable                                       1      1,010
other                                             93     54,813
================================================  =====  ===========

The two list banks' pin rows face each other 595 um apart, their address
and write enable are shared, and the write logic sits in the north-east
corner by the record pins, so bank 1's data, address and enable nets are
long whatever the placement. Over all 258 SRAM inputs the path through the
input register is 2.9% longer than the direct distance, so the placer makes
no detour and a fence would only move the long wire to the other side of
the register. The timing-driven global placement keeps one strong buffer
(sg13g2_buf_8 mostly) within about 20 um of each register, which then
drives 600 to 800 um of unbuffered wire to a single SRAM pin. Those buffers
are needed: without them (``-keep_resize_below_overflow 0``) global route
read -2.755 ns.

Trials
======

Slow-corner setup after the global-route stage's repair; antenna nets from
``check_antennas`` on the global routes.

====  ==========================================  ======  ========  =========  =====  =======
run   change                                      WNS     TNS       long nets  ant.   area
====  ==========================================  ======  ========  =========  =====  =======
E1    none (r11)                                  -0.748  -34.84    462        107    -
E2    place: repair_design -max_wire_length 300   -0.668  -24.97    160        88     +3.4%
E9    place: max wire length 200                  -0.894  -35.47    149        -      +6.1%
E10   E2 and tree stage: max wire length 300      -0.939  -36.29    48         15     -
E14   E2 and tree stage: max wire length 500      -0.774  -31.30    134        37     -
E15   E14 with reset leaves split above 150 um    -0.788  -31.35    131        33     -
E3    reset leaves split above 150 um             -0.706  -36.24    454        -      -
E7    scan enable tree by location                -0.736  -34.90    461        -      -
E5    global placement without routability mode   -0.698  -38.60    468        -      -
E6d   global-route adjustment Metal2 0.40         -0.724  -35.18    462        -      -
====  ==========================================  ======  ========  =========  =====  =======

Runs that differ only in the reset tree moved WNS by up to 0.06 ns and TNS
by up to 10 ns, so a single trial resolves neither. E2's TNS gain did not
hold once the reset tree changed (-33.52 ns). The worst path is nearly
always the u_status 32-bit increment, which starts with one or two hold
delay cells of 0.65 to 0.70 ns from the tree stage's hold repair and has no
long net. The 300 um limit at the tree stage lost 0.19 and 0.26 ns on that
path in two runs, for reasons not traced; 500 um did not.

The 300 um limit in the place stage adds repeaters along the SRAM input
wires (SRAM inputs over 400 um: 46 to 0) for 799 buffers and 3 to 4% more
Metal2 and Metal3 wire. The nets into and out of the side-region buffers,
which the tree stage inserts after that repair, hold 45 of the 107 antenna
violations; only a limit at the tree stage reaches them. Metal2 0.45 or
0.50 and Metal3 0.25 or 0.30 adjustments overflowed.

Antenna repair on the global routes
===================================

``repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20`` takes
20 to 33 s a call, one incremental reroute included:

=================================  ============  ============================
database                           before        after one call
=================================  ============  ============================
E1 (r11)                           107           25 (51 jumpers, 74 diodes)
E1 with ``-jumper_only``           107           63 (51 jumpers)
E2                                 88            7
E14                                37            0 (21 jumpers, 16 diodes)
E15                                33            2
=================================  ============  ============================

68 of the 107 nets that the check finds on r11's global routes are among
the 108 that it found after detailed routing. The repair moved setup by
between +0.02 and -0.18 ns (E14: -0.005 ns) and, on r11, fast-corner hold
from -0.017 to -0.076 ns.

Outcome
=======

The next quad run takes the 300 um limit in the place stage, 500 um at the
tree stage and one antenna repair call on the global routes (E14's
configuration), so that the diodes are in place before detailed routing
and no repair round reroutes long nets afterwards. Its effect on detailed
routing time and on the routed antenna count is not known until that run.
The long SRAM input nets remain a floorplan matter (the banks' facing pin
rows), and the u_status counter's hold delay cells are a larger setup lever
than any setting tried.

Picture: ``img/r15_e14_place.png``, E14's cells after global route
(blue: the SRAMs; the logic fills strip A between the upper banks, the
side column along the east edge and the strip between the lower SRAMs).

.. image:: img/r15_e14_place.png
