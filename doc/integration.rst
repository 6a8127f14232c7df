============================
luzern-dcr integration notes
============================

luzern-dcr is delivered as one hardened block, ``dcr_top``, which holds
its four ``dcr_quad`` partitions. These notes give what chip integration
needs beyond the interface document. Release 1.3 is signed off at both
levels by run r39, which rebuilt both levels by the whole flow from
release 1.2's RTL with clock trees sized for power. The figures below
that name run r39 were measured in that run; those that name run r32 or
r33 were not measured again. The views described here were built by
``make handoff`` from the top's layout of run r39 and that run's sign-off
(``runs/r39_handoff_manifest.txt``).

1 Views
=======

``make handoff`` builds the views into ``build/handoff/`` from the routed
top and its sign-off run. They are not kept in the repository. The GDS,
netlist, SPEF and SDC are copies. The abstract and each timing model are
written by an OpenROAD session of their own, in the functional mode, with
only that corner and sign-off's SPEF of that corner loaded. The views are
listed below.

==============================  ==========================================================
view                            contents
==============================  ==========================================================
``dcr_top.gds``                 ``dcr_top`` with the four quads and fill
``dcr_top.lef``                 abstract of ``dcr_top``, supply pins on TopMetal2, Metal5
                                open over the reserved tracks (section 2.3)
``dcr_top_slow.lib``,           timing model at 1.08 V 125 C, 1.32 V -40 C and 1.20 V 25 C
``_fast.lib``, ``_typ.lib``
``dcr_top.v``                   final netlist, scan chains stitched
``*.spef``                      sign-off's parasitics of the final layout, one a corner
``dcr_top.sdc``                 constraints, modes ``func`` and ``shift`` chosen by
                                ``SIGNOFF_MODE``
``dcr_top_pin_order.txt``       the team's pin order, edge by edge (section 3)
``dcr_quad_rules.txt``,         the manufacturability rule reports of the routed quad and
``dcr_top_rules.txt``           top (section 2.3)
``MANIFEST``                    size, SHA-256 and source of every view
==============================  ==========================================================

The timing models of run r39 were written with the same timing views of
the quad that the top's sign-off read. The manifest of the views is kept
with the run records.

Before it writes the manifest, ``make handoff`` runs one check a view
against the routed database. Each check fails on any verdict, and
``make handoff-defects`` shows each of them failing on a bad view made
from the good one. The checks are listed below.

=============  ==================================================================================
view           check
=============  ==================================================================================
GDS            ``dcr_top`` is the only top cell. It holds ``dcr_quad`` exactly at the origins and
               orientation of the routed database's quad instances, a non-empty quad cell, and
               the database's fill cells, master by master.
LEF            Every pin has the database's name, use, direction, layers and boxes. The supply
               pins lie on TopMetal2 only. No obstruction comes within 0.31 um of a reserved
               Metal5 track, and every routing layer is obstructed elsewhere.
Liberty        Every setup and hold constraint and every output delay lies within 20 ps of the
               top's own timing at that corner, taken with sign-off's SPEF of the corner at the
               model's conditions (no derate, no uncertainty, no driving cell, no load).
pin order      The placed pins follow the pin order file, edge by edge (section 3), and the
               handed-off pin order file lists the routed top's signal pins in the same order.
rule reports   Each names its block and passes every rule with a count of 0.
=============  ==================================================================================

The model and the top's own timing come from the same timer and the same
parasitics, so the 20 ps tolerance only covers the linear interpolation of
an output table at the port's own wire load. The models of run r39 matched
to 2.6 ps at most at the slow corner (run r33: 2.6 ps as well). In run r19 the fast model offered as
the slow one was off by up to 3.9 ns, and a model written with estimated
wires and ideal clocks by 0.10 ns or more on every arc. A change of a few
picoseconds in a quad's timing view passes this check, so the manifest
names, for every view, the files it was made from and whether each is still
the file that the top's sign-off read.

2 Outline and placement
=======================

2.1 Outline
-----------

The outline is a 2:1 rectangle of 3,604.32 x 1,802.16 um (6.496 mm2),
fixed at RTL freeze. The four quads stand in a row along the north edge
and the top's logic fills a strip along the south edge (specification,
section 5.1). The block must be placed unrotated (R0), since the clock
pin sits at its northwest corner and the views were checked only so.

The quad instances of the routed top are listed below. The GDS check holds
the GDS to them.

==========  ====================  ===========
instance    origin (um)           orientation
==========  ====================  ===========
u_quad0     15.36, 196.56         R0
u_quad1     916.32, 196.56        R0
u_quad2     1,817.28, 196.56      R0
u_quad3     2,718.24, 196.56      R0
==========  ====================  ===========

2.2 Placement grid
------------------

All routing tracks of the block are counted from its origin, as listed
below. The block's origin must therefore lie on the chip's 0.48 um grid in
x and on the chip's 1.68 um reserved-track grid in y, so that the block's
tracks fall on the chip's.

==========================  ============  ==================
layers                      direction     pitch and offset
==========================  ============  ==================
Metal1, Metal3, Metal5      horizontal    0.42 um from y = 0
Metal2, Metal4              vertical      0.48 um from x = 0
TopMetal1                   both          2.28 um from 1.64
TopMetal2                   both          4.00 um from 2.00
==========================  ============  ==================

2.3 Reserved Metal5 tracks
--------------------------

Every fourth Metal5 track, at y = k x 1.68 um from the block's origin, is
kept free of signals, straps and pins over the whole outline for the
chip's acquisition-to-display routes. There are 1,073 such tracks, from
y = 0 to y = 1,800.96 um. The rule checks of run r39 found no shape of
the top or of a quad within 0.31 um (a minimum-width wire plus the
minimum spacing) of any of them.

In the abstract, Metal5 is obstructed in bands between the reserved tracks,
each band ending 0.34 um from a track's centre. A 0.20 um wire on the track
then keeps 0.24 um, the spacing of a wide shape, from the bands. Every other
routing layer is obstructed over the whole outline.

2.4 Design rules
----------------

Sign-off's DRC runs the kit's main rules at each level. The kit's extra
rules, which a release run leaves out for blocks of over 10,000 cells,
were run once on release 1.3's GDS of each level (run r39): 862 rules
against the main set's 590, with no marker at the quad and none at the
top, where each quad is a black box judged by its own run. The same runs
found no marker on release 1.2's GDS (run r33) or release 1.1's (run
r32). Density and fill are the chip's (``[decks] density`` was not
run).

3 Pins
======

The team's pin order is the file ``flow/dcr_top/pin_order.txt``. It lists
the pins of each edge in order, north and south from west to east, west and
east from south to north. The top's floorplan places the pins in that
order, and the pin order check holds the placed pins of the floorplan and
of the routed top to it. The pins lie as follows (run r32, unchanged since
the floorplan).

=========  ========================================  ========  =====================================
edge       pins in order                             layer     position
=========  ========================================  ========  =====================================
north      ``clk_raster``, ``clk_acq``               Metal4    x = 4.80 and 8.64 um
north      ``recQ_valid``, ``recQ_data[0:63]``       Metal4,   above quad Q's own record pins, the
           for quads 0 and 1                         Metal2    data in pairs 0.48 um apart, quad 0
                                                               from x = 816.96 to 832.32 um and
                                                               quad 1 from 1,717.92 um
north      ``rec_armed``                             Metal4    x = 1,802.40 um, over the centre
                                                               channel
north      ``recQ_valid``, ``recQ_data[0:63]``       Metal4,   quad 2 from x = 2,618.88 um, quad 3
           for quads 2 and 3                         Metal2    from 3,519.84 um
south      ``col_valid``, ``col_ready``,             Metal2,   pairs 0.48 um apart, Metal2 first,
           ``col_data[0:145]``                       Metal4    from x = 1,797.12 to 1,832.16 um
west       ``reg_req``, ``reg_we``, ``reg_addr``,    Metal3    0.84 um apart from y = 30.24 to
           ``reg_wdata``, ``reg_ack``,                         95.76 um
           ``reg_rdata``, ``clk_reg``,
           ``rst_reg_n``, ``rst_raster_n``,
           ``rst_acq_n``
east       ``test_mode``, ``scan_en``,               Metal3    0.84 um apart from y = 79.38 to
           ``scan_in[0:19]``, ``scan_out[0:19]``               113.82 um
=========  ========================================  ========  =====================================

Signal pins are 0.20 x 0.80 um on the edge. The supply pins are given in
section 6.

4 Clocks
========

The chip's raster clock must arrive at the ``clk_raster`` pin at the
northwest corner. Inside the block, a trunk on Metal4 and Metal5 takes it
along the north margin to an H-tree over the quads and down the centre
channel to the south strip (specification, section 5.4). The three clocks
are asynchronous to each other and must be declared so.

The clock figures measured at the slow corner are listed below.

=========================================  ===========  ============  =====================================
figure                                     limit        measured      source
=========================================  ===========  ============  =====================================
clk_raster insertion delay from the pin,   5.1 ns       3.537 ns      flat timing, run r39
every raster register, quads included
clk_raster skew over the same registers    0.7 ns       0.686 ns      flat timing, run r39
clk_raster mean arrival at the registers                3.164 ns      sign-off of the top, run r39
clk_raster skew, as sign-off reports it                 0.539 ns      sign-off of the top, run r39
clk_raster skew at the port registers      0.5 ns       0.237 ns      sign-off of the top, run r39
clk_acq mean arrival at the registers                   2.582 ns      sign-off of the top, run r39
clk_reg mean arrival at the registers                   1.014 ns      sign-off of the top, run r39
=========================================  ===========  ============  =====================================

Release 1.3 holds release 1.2's clock interface: the insertion delay
and the three mean arrivals lie within 0.05 ns of release 1.2's (3.490,
3.174, 2.539 and 0.989 ns; run r33). The chip balances its own raster tree
against the 3.490 ns insertion delay, so that the block's registers and the analog-channel rasterizer
see the same edge.

5 Port timing
=============

5.1 Budgets
-----------

The port budgets are the time that the chip may take outside the block.
Each is counted from the mean arrival of the port's clock at the block's
registers on that port's paths, not from the clock pin, so the chip must
launch and capture the port's data on a clock balanced with the block's
insertion delay (section 4). The budgets by mode are listed below. The
minimum delay outside is 0 ns for every port in both modes.

=====================================  ==========  =====================  =====================
ports                                  clock       functional (ns)        shift (ns)
=====================================  ==========  =====================  =====================
``recQ_valid``, ``recQ_data``          clk_acq     4.5 in                 10.0 in
``rec_armed``                          clk_acq     5.0 out                10.0 out
``col_ready``                          clk_raster  4.2 in                 10.0 in
``col_valid``, ``col_data``            clk_raster  4.2 out                10.0 out
``reg_req``, ``reg_we``,               clk_reg     9.0 in                 10.0 in
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``             clk_reg     9.0 out                10.0 out
scan chains of the raster clock        clk_raster  4.237 in and out       10.0 in and out
scan chains of the acquisition clock   clk_acq     5.0 in and out         10.0 in and out
scan chain 19                          clk_reg     10.0 in and out        10.0 in and out
=====================================  ==========  =====================  =====================

The functional clocks are 8.474, 10.0 and 20.0 ns, and every clock is
40 ns in the shift mode. The reset pins are asynchronous and have no
budget. Inside the block each is bounded to 8.0 ns from the pin to its
synchronizer's first stage, with no hold check. The budgets are the
SDC's, which the chip can read for the same ports.

5.2 Timing models
-----------------

The timing models give the same ports against the clock pins, as setup
and hold constraints and as clock-to-output delays with an output load
table. They carry no on-chip variation and no clock uncertainty, which
the chip adds itself. The model figures at the slow corner are listed below
(run r32, outputs at their own wire load). The slow model of run r33
differed from run r32's by at most 0.017 ns in any table value. Release
1.3's trees and its new placement and repair of the top move the models
further, so the table below is not release 1.3's: ``scripts/compare_liberty.py``
compared run r39's three models table by table with those that ``make
handoff`` built from the clean make of commit bf32145 (run r38, release
1.2's trees by the same flow; run r33's models were not rebuilt). All 2,641
tables are in both. The largest differences at the slow corner, by port
group, are 0.61 ns on the ``reg_addr`` and 0.53 ns on the ``reg_wdata``
setup constraints, 0.43 ns on their hold constraints, 0.43 ns on the
``col_data`` and ``scan_out`` clock-to-output delays, 0.40 ns on
``reg_rdata``, 0.32 ns on the ``rst_reg_n`` setup constraint, and at most 0.21 ns
elsewhere. The block meets its SDC budgets of section 5.1 in both runs
(sign-off's ``sdc`` and ``slack`` checks), which are the contract; a chip
that times against the models must take run r39's. The table's ranges
were not measured again on run r39's models.

=====================================  ==================  ==================  ====================
ports                                  setup (ns)          hold (ns)           clock to output (ns)
=====================================  ==================  ==================  ====================
``recQ_valid``                         -0.433 to -0.353    0.875 to 0.940
``recQ_data``                          -1.674 to -0.859    0.952 to 1.777
``rec_armed``                                                                  4.421 to 4.652
``col_ready``                          -0.998 to -0.401    1.574 to 1.979
``col_valid``, ``col_data``                                                    3.634 to 4.322
``reg_req``, ``reg_we``,               -0.024 to 6.004     -2.314 to 0.133
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``                                                     1.550 to 2.199
=====================================  ==================  ==================  ====================

A negative setup constraint means the data may arrive after the edge at
the pin, because the edge reaches the registers later. The hold
constraints of up to 2.0 ns at the record and column ports follow from
the same insertion delay, and are met by a chip clock balanced as in
section 4.

6 Power
=======

The block has one supply, ``VDD`` with ``VSS``. Its supply pins are its
TopMetal2 straps, 10 um wide, which run across the whole width and
alternate at 37.8 um. ``VDD`` has 24 straps and ``VSS`` 25, the
northmost of each 5 um wide. The chip's grid must feed both ends of every
strap, at the west and east edges.

The power of the testbench's sustained workload at the typical corner is
given below (sign-off of the top, run r39; release 1.2's run r33 in the
second column). It is an estimate, since the
quads' share is taken from the quad's timing views rather than from the
quads' layout.

===========================  ============  ============
part                         r33 (mW)      r39 (mW)
===========================  ============  ============
four quads                   102.4         83.8
top logic, clock tree        6.7           4.2
top logic, other             5.2           5.2
whole block on VDD           114.4         93.2
===========================  ============  ============

The static IR-drop limit of 3% per rail is shared between the levels,
since their drops add. Each level's share and its measured drop, with the
block fed at its TopMetal2 straps, are given below. The chip's own drop up
to the strap ends is not part of this budget.

=======  ===========  ==========  ====================================
level    share        measured    source
=======  ===========  ==========  ====================================
quad     2.0%         0.12%       sign-off of the quad, run r39
top      1.0%         0.09%       sign-off of the top, run r39, estimate
=======  ===========  ==========  ====================================

7 Resets and start
==================

Each clock domain has its own active-low reset pin. It is asserted
asynchronously and released through a two-stage synchronizer, so the
logic behind it leaves reset at the second rising edge of its own clock
after the pin rises. A reset of one domain alone is allowed at any time,
and its effects are given in the interface document, section 3. The
testbench applies the power-on sequence below, from random register
states, with all three clocks running.

====  ==================================================================================
step  action
====  ==================================================================================
1     run the clocks for three ``clk_reg`` cycles with the resets released
2     pull ``rst_acq_n``, ``rst_raster_n`` and ``rst_reg_n`` low together
3     after 101.7 ns, about five ``clk_reg`` cycles, release ``rst_acq_n``, then
      ``rst_raster_n`` 3.1 ns later and ``rst_reg_n`` 4.3 ns after that
4     the register port serves requests from the first ``clk_reg`` cycle after its
      synchronizer releases
====  ==================================================================================

A capture starts and stops through the register port (interface document,
section 2.2), as follows.

====  ==================================================================================
step  action
====  ==================================================================================
1     write COL_WIDTH, START_TIME and GROUPS
2     write CONTROL with RUN = 1, which takes the configuration as it stands
3     ``rec_armed`` rises for all four quads in one ``clk_acq`` cycle, and the front
      end starts every record stream from the edge at which it first samples it 1
4     clear RUN or write FLUSH to stop, which lowers ``rec_armed``, and the front end
      stops sending
5     the quads close their columns up to a whole tile, and STATUS.RUNNING falls once
      the compositor has taken the last column word
====  ==================================================================================

8 Scan
======

Every flip-flop is on one of 20 scan chains, and no chain mixes clock
domains. Chains are shifted with ``test_mode`` and ``scan_en`` at 1, all
three clocks at 25 MHz and the three reset pins held at 1. While
``test_mode`` is 1, each reset synchronizer passes its pin straight
through and every clock gate is enabled. In functional use both controls
are held at 0, ``scan_in`` is ignored and ``scan_out`` must not be used.

The chains are listed below. Their lengths are from the scan stage of each
level in run r39, equal to those of run r32, and the scan shift script
shifted a pattern through every chain of both routed netlists of run
r39.

==================  ==========  ==============  =========================================
chains              clock       flip-flops      contents
==================  ==========  ==============  =========================================
4Q                  clk_raster  785             quad Q, raster domain
4Q+1, 4Q+2          clk_raster  784 each        quad Q, raster domain
4Q+3                clk_acq     316             quad Q, acquisition domain
16                  clk_raster  1,244           top, raster domain
17                  clk_raster  1,243           top, raster domain
18                  clk_acq     6               top, acquisition domain
19                  clk_reg     164             top, register domain
==================  ==========  ==============  =========================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. In the shift mode the
top's sign-off (run r39) met setup with 2.946 ns and hold with 0.032 ns of
slack.

9 Front end and compositor
==========================

The front end must start all four record streams from the edge of
``clk_acq`` at which ``rec_armed`` is first 1, and stop sending when it
falls (interface document, section 1.3). The compositor may hold
``col_ready`` low at any time. A stop completes only after it has taken the
last tile.
