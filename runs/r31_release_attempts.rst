====================================================
r31: release attempts at LOOKAHEAD 5 and their fixes
====================================================

Run r31 is two ``make signoff`` attempts at ``LOOKAHEAD`` 5, each from an
empty build folder, with the fixes that their sign-off reports called
for. Neither attempt signed off. The fixes were then tried on copies of
the second attempt's databases, and the release run r32 took them through
one ``make signoff``.

Attempt 1
=========

The first attempt built commit e261c43. The quad's sign-off failed four
items, and the outline check missed::

    antenna        1 net over the rule (net10482), routed again by the ECO
    recovery       -0.855 ns, rst_raster_n through an ECO sg13g2_buf_1 under
                   211 fF (1.09 ns of the path) on a reset tree branch
    setup          -0.074 ns, drain_ready to u_column_queue.room_after_close,
                   read +0.016 ns by the ECO
    clock slew     0.156 ns at u_drain.reading_reg/CLK at the typical corner,
                   at most 0.150 ns
    utilization    about 53.6 %, from 394,039 um2 of cells after the tree

Commit c919aad answered each of them. The ECO gets one antenna round,
repair buffers of drive 4 or more, a buffer of its own for any group of
scan registers whose clock slew exceeds 0.175 ns at the slow corner, and
0.1 ns of setup margin. Scan insertion lets up to eight SRAM pins within
40 um share one tie cell, which took the tie cells from 931 to 155 in a
trial from the scan stage.

Attempt 2
=========

The second attempt built commit c919aad in a fresh clone (53 minutes 20
seconds). The outline check passed at 52.90 % (21,899 cells, 390,087 um2
on 737,452 um2), the antenna, slew and clock items passed, and the ECO
found no register with a clock slew over 0.175 ns. Both levels failed on
slack::

    dcr_quad  fail recovery/func/slow_1p08V_125C: -1.0603 ns, rst_raster_n to
              u_column_queue.column_word[17]_reg/RESET_B; 64 of 2669 endpoints miss
    dcr_quad  fail setup/func/slow_1p08V_125C: -0.001616 ns, u_window.g_present[1].
              data_select[5]_reg/Q to u_merge.accumulator[64]_reg/D
    dcr_top   fail recovery/shift/slow_1p08V_125C: -0.063538 ns, rst_raster_n to
              u_drain.g_quad[1].u_receive.arrived_reg/RESET_B

The top's ``levels`` item failed with the quad. Of the own checks only
flat timing failed, on the same reset path through both levels (shift
mode, slow corner, -0.765 ns) and on the raster skew (0.744 ns, at most
0.7 ns). The rest passed.

The quad's recovery path
------------------------

The antenna repair of the routing stage had put a diode on a reset tree
net that already drove eight buffers, so the ECO's slew and fanout repair
split the net. It chose an ``sg13g2_dlygate4sd3_1``, which sign-off read
under 231 fF::

    2  135.5900  0.1278  0.2702  1.4619 ^ reset_tree_rst_raster_n_1_77356/X (sg13g2_buf_8)
    8  231.6641  1.4573  1.6771  3.1390 ^ fanout10483/X (sg13g2_dlygate4sd3_1)
    2  140.6117  0.2609  0.8239  3.9629 ^ reset_tree_rst_raster_n_0_627116/X (sg13g2_buf_4)

The ECO itself had read every path at +0.135 ns or better after its
repair. Its log showed the cause at every repair step::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

``read_spef`` annotates the timing graph but gives the resizer no
parasitics source, so every net that the ECO added or changed lost its
parasitics and read without wires. The same cause explains the 0.39 ns by
which run r29's trial C read its rerouted nets better than sign-off did.

Fixes
=====

Placement estimate for the nets the ECO changes
-----------------------------------------------

The ECO now sets a placement estimate before it reads sign-off's SPEF
(commit 35051ad). The wire capacitance per um of the estimate's Steiner
length was fitted to sign-off's extraction of this attempt's routed
databases on sampled nets (slow corner, every tenth net with two pins or
more; nets whose names did not match between the two reports were left
out). The fit does not depend on length, so one value serves each level.

==============  =====  ===================  ==================  ===================
level           nets   all (fF/um, slow)    under 20 um         200 to 400 um
==============  =====  ===================  ==================  ===================
dcr_quad        740    0.215                0.209               0.212
dcr_top         223    0.207                0.214               0.220
==============  =====  ===================  ==================  ===================

At the typical corner this is 0.192 fF/um for the quad and 0.185 for the
top, scaled by 1.12 and 0.88 at the slow and fast corners as sign-off
does. Untouched nets keep sign-off's parasitics: the ECO's figures before
its edits (setup -0.092 ns, fast hold -0.040 ns) are those of the
unchanged flow to the digit.

The ECO was then run again on this attempt's routed quad, in a copy of
its build folder. With the estimate it read the split reset branch at
-0.883 ns before setup repair (the resizer now chose an ``sg13g2_buf_4``
for the split), and its sizing took the branch to +0.427 ns by its own
estimate. Sign-off of that quad passed every item but ``record``, whose
figures were compared against those of run r30 at ``LOOKAHEAD`` 4::

    ECO's own estimate      setup +0.117 ns, fast hold +0.010 ns
    sign-off                setup +0.024 ns, hold +0.008 ns

The 0.09 ns between the two is within the ECO's 0.1 ns setup margin,
which is kept for that reason.

Reset trees at the top
----------------------

The top left its reset nets behind the synchronizers' test bypass to the
resizer, which strung ``sg13g2_buf_1`` repeaters along ``raster_rst_n``
(7.7 ns of the pin's 8.0 ns in shift mode). Placement now removes those
buffers and builds trees by location, as the quad does for its reset
ports (commit d9cb54a). On this attempt's global placement, the new
placement stage logged::

    Reset tree raster_rst_n: 125 buffers removed, 112 placed
    Reset tree acq_rst_n: 3 buffers removed, 0 placed
    Reset tree reg_rst_n: 26 buffers removed, 24 placed

and the worst shift-mode path from ``rst_raster_n`` read +0.877 ns at
``u_quad3/rst_raster_n`` by the placement estimate, against the quad
model's 3.129 ns of recovery inside.

Raster skew
-----------

A copy of the flat timing session read every raster register's clock
arrival at the slow corner (func mode) in this attempt:

=========  =========  ==========  ==========  ==========
level      registers  earliest    median      latest
=========  =========  ==========  ==========  ==========
top        2,487      2.680 ns    3.005 ns    3.133 ns
u_quad0    2,353      2.880 ns    3.159 ns    3.417 ns
u_quad1    2,353      2.887 ns    3.166 ns    3.424 ns
u_quad2    2,353      2.852 ns    3.132 ns    3.389 ns
u_quad3    2,353      2.850 ns    3.130 ns    3.388 ns
=========  =========  ==========  ==========  ==========

The quads' registers lie later than at run r28 (latest 3.308 ns), and the
top's registers were balanced 1.35 ns behind the quads' clock pins, an
allowance set at run r25. Commit e3d88fc asks 1.55 ns, so that the top's
registers move about 0.2 ns later. From the same arrivals a shift of 0.17
to 0.29 ns gives 0.574 ns of skew.

Not checked
===========

The fixes were tried on copies of the second attempt's databases: the
ECO through sign-off of the quad, the top's reset trees to placement
only. The top's branch delay was not tried before the release run. The
first attempt's outline figure is an estimate from the tree stage; its
own outline check is not in this record. Run times are not comparable,
since probes ran beside the attempts.
