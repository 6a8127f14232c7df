============================
luzern-dcr integration notes
============================

luzern-dcr is delivered as one hardened block, ``dcr_top``, which holds
its four ``dcr_quad`` partitions. These notes give what chip integration
needs beyond the interface document. They describe the layout of run
r55, one ``make signoff`` from an empty build folder in a fresh clone,
which passed sign-off at both levels with every own check. It places
the spare cells with the design (section 10) and carries the function
repairs, the gap repair's second mend among them (specification 2.3).
Release 1.4 (run r43) is the last release, and it does not carry the
repairs. Figures that name an earlier run were not measured again. The
views described here were built by ``make handoff`` from the top's
layout of run r55 and that run's sign-off
(``runs/r55_handoff_manifest.txt``).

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

The timing models of run r55 were written with the same timing views of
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
an output table at the port's own wire load. The models of run r55 matched
to 2.7 ps at most at the slow corner (run r43: 2.6 ps). In run r19 the fast model offered as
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
clk_raster insertion delay from the pin,   5.1 ns       3.492 ns      flat timing, run r55
every raster register, quads included
clk_raster skew over the same registers    0.7 ns       0.659 ns      flat timing, run r55
clk_raster mean arrival at the registers                3.159 ns      sign-off of the top, run r55
clk_raster skew, as sign-off reports it                 0.415 ns      sign-off of the top, run r55
clk_raster skew at the port registers      0.5 ns       0.248 ns      sign-off of the top, run r55
clk_acq mean arrival at the registers                   2.533 ns      sign-off of the top, run r55
clk_reg mean arrival at the registers                   1.005 ns      sign-off of the top, run r55
=========================================  ===========  ============  =====================================

Releases 1.3 and 1.4 held release 1.2's clock interface: the insertion
delay and the three mean arrivals lay within 0.05 ns of release 1.2's
(3.490, 3.174, 2.539 and 0.989 ns; run r33). Run r55 holds all four
(+0.002, -0.015, -0.006 and +0.016 ns). The flow builds the top's trees
again for every placement, and its timing ECO sizes the strip's balance
cells on the routed top for the raster and acquisition means nearest
release 1.2's (specification 5.4.3); the register clock has no balance. The chip balances its own raster tree against the insertion
delay, so that the block's registers and the analog-channel rasterizer
see the same edge, and must use the figures of the layout that it
takes.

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
the chip adds itself. Each corner's model is written in a session of its
own, with only that corner loaded. The ranges of run r55's models by
port group and clock are given below. ``make model-table`` writes them
from the hand-off models with ``scripts/model_table.py``.

.. include:: generated/model_table.rst

Release 1.2's trees, built by the same flow (commit bf32145), gave
models that differ from release 1.3's by up to 0.61 ns at the slow
corner (run r40). Both tops were placed identically, and every path
traced keeps its cells and sizes. Two causes move the arcs.

- The sized ``clk_reg`` tree reaches the register port's flip-flops 0.007
  to 0.088 ns later (median 0.080 ns), which lowers their setup
  constraints and raises their hold constraints and output delays by that
  amount. The raster clock reaches the column output registers about
  0.11 ns earlier.
- Most of the change comes from the routing of long nets. The register
  port's input buffers and read gates are x1 and x2 cells that drive 650
  to 880 um of wire between the west edge and the register logic. The
  wires are as long in both builds, but a neighbouring wire on the
  adjacent track adds or removes up to 0.1 pF of coupling.

The traced arcs at the slow corner are listed below, from release 1.2's
trees to release 1.3's.

==========================  =======================  ==============  ===================================================
arc                         register                 (ns)            cause
==========================  =======================  ==============  ===================================================
``reg_addr[1]`` setup       ``reg_rdata[11]_reg``    4.357 to 5.120  read gate (``sg13g2_nand2_1``) on 830 um, coupling
                                                                     0.088 to 0.183 pF
``reg_wdata[4]`` setup      ``col_width[0]_reg``     2.047 to 1.515  x1 port buffer on 850 um of Metal3, 0.253 to
                                                                     0.182 pF
``reg_addr[7]`` hold        ``reg_ack_reg``          -2.000 to       x1 port buffer on 780 um, 0.162 to 0.107 pF
                                                     -1.573
``reg_rdata[8]`` output     ``reg_rdata[8]_reg``     1.705 to 2.096  flip-flop output on 650 um of Metal3, coupling
                                                                     0.006 to 0.079 pF
``col_data[143]`` output    ``col_data[143]_reg``    4.193 to 3.709  clock 0.155 ns earlier, output buffer moved 55 um
                                                                     by the tree stage's legalization in release 1.2
``scan_out[5]`` output      ``u_quad1`` chain        5.619 to 6.043  ``sg13g2_buf_2`` on 1,230 um, 0.204 to 0.374 pF
==========================  =======================  ==============  ===================================================

These port arcs can therefore move by a few tenths of a nanosecond
whenever the top is routed again, and a chip must time against each
release's own models. The SDC budgets of section 5.1 are the contract,
and both builds meet them (sign-off's ``sdc`` and ``slack`` checks).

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
given below (sign-off of the top in runs r33, release 1.2, r39, release
1.3, r47 and r55). It is an estimate, since the quads' share is taken from
the quad's timing views rather than from the quads' layout.

===========================  ============  ============  ============  ============
part                         r33 (mW)      r39 (mW)      r47 (mW)      r55 (mW)
===========================  ============  ============  ============  ============
four quads                   102.4         83.8          84.3          85.1
top logic, clock tree        6.7           4.2           4.1           4.1
top logic, other             5.2           5.2           5.1           5.1
whole block on VDD           114.4         93.2          93.6          94.3
===========================  ============  ============  ============  ============

The static IR-drop limit of 3% per rail is shared between the levels,
since their drops add. Each level's share and its measured drop, with the
block fed at its TopMetal2 straps, are given below. The chip's own drop up
to the strap ends is not part of this budget.

=======  ===========  ==========  ====================================
level    share        measured    source
=======  ===========  ==========  ====================================
quad     2.0%         0.13%       sign-off of the quad, run r55
top      1.0%         0.08%       sign-off of the top, run r55, estimate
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
level in run r55, and the scan shift script shifted a pattern through
every chain of both routed netlists of run r55.

==================  ==========  ==============  =========================================
chains              clock       flip-flops      contents
==================  ==========  ==============  =========================================
4Q, 4Q+1, 4Q+2      clk_raster  784 each        quad Q, raster domain
4Q+3                clk_acq     317             quad Q, acquisition domain
16                  clk_raster  1,245           top, raster domain
17                  clk_raster  1,245           top, raster domain
18                  clk_acq     6               top, acquisition domain
19                  clk_reg     164             top, register domain
==================  ==========  ==============  =========================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. In the shift mode the
top's sign-off (run r55) met setup with 2.904 ns and hold with 0.049 ns of
slack.

9 Front end and compositor
==========================

The front end must start all four record streams from the edge of
``clk_acq`` at which ``rec_armed`` is first 1, and stop sending when it
falls (interface document, section 1.3). The compositor may hold
``col_ready`` low at any time. A stop completes only after it has taken the
last tile.

10 Spare cells and metal-only changes
=====================================

Both levels carry spare cells, so that a fault found after first silicon
can be fixed by a change of the metal layers alone. They are placed with
the design: the full islands and the satellites of the registers that
the floorplan places before global placement, the other satellites
between two runs of it (specification, section 7.2). Placement, scan,
the clock trees and routing therefore work around them. The figures of
this section are from run r55.

10.1 Islands
------------

Full islands cover each level, and satellites stand beside the
registers where a fix is most likely: the quad's close loop, and the
top's capture control and register port. The cells of each are listed
below. The quad's islands are smaller, since its utilization window
leaves about 6,000 um2 for them.

========================  ==============================  ==========  =============  ===========  ==============
cell                      use                             top island  top satellite  quad island  quad satellite
========================  ==============================  ==========  =============  ===========  ==============
``sg13g2_inv_1``          inversion, a constant 1         2           2              2            1
``sg13g2_nand2_1``        two-input logic                 2           1              1            1
``sg13g2_nor2_1``         two-input logic                 2           1              1
``sg13g2_a21oi_1``        a term added to a flag          1           1              1
``sg13g2_mux2_1``         a changed select                1                          1
``sg13g2_buf_8``          a new net over 150 um, a reset  1                          1
``sg13g2_buf_4``          a new clock leaf                1                          1
``sg13g2_dlygate4sd3_1``  hold on a new path              2                          2
``sg13g2_sdfrbpq_1``      one more cycle of state         2           1              1            1
``sg13g2_tielo``          ties up to 8 inputs             8           3              4            2
area (um2)                                                322.96      119.75         215.91       90.72
========================  ==============================  ==========  =============  ===========  ==============

Every input of a spare cell is tied low and every output is left open.
A spare flip-flop is therefore held in reset, stays outside the scan
chains and drives nothing. Spare instances are named
``spare_i<n>_<role>`` in full islands and ``spare_s<n>_<role>`` in
satellites. The hand-off view ``dcr_spares.txt`` lists every spare
instance of both levels with its master and place.

The islands of each level are summed up in the following table.

=======================================  ================  ================
figure                                   top               quad
=======================================  ================  ================
full islands, satellites                 31, 38            22, 13
spare cells                              1,024             395
spare area (um2)                         14,562.3          5,929.5
share of the standard-cell area          5.31%             1.59%
utilization, core less macros and halos                    51.37%
farthest cell from a full island         144.57 um         148.59 um
listed registers beyond 40 um            0 of 272          0 of 91
farthest listed register from a spare    33.42 um          38.40 um
flip-flop
=======================================  ================  ================

Every standard cell lies within 150 um of a full island's centre, and
a spare flip-flop, inverter and two-input gate lie within 40 um of each
listed register. A fix still adds wire to a path, so its timing must be
checked on the extracted change before it is accepted. An island's cells
spread by up to 9.2 um from its centre at the quad and 21.0 um at the
top.

10.2 Free connections
---------------------

A metal-only change cannot add a buffer, so a spare flip-flop takes its
clock from a leaf net with a load free under the fanout limit of 8, and
its reset likewise. ``reports/spares.txt`` of each level gives the
distance from each island to the nearest such net of each kind. Leaves
whose registers lie within 0.05 ns of the level's latest register are
left out, as is every ``clk_acq`` leaf of the top. The quad's column and
drain output gates have no free leaf, nor do the top's ungated
acquisition clock and two receive branches of quad 0's drain, and none of
the top's three resets has a free load.
There a fix takes the island's x4 buffer as a new leaf or reset buffer on
the net's driver, and the new register must be timed against the flat
skew and insertion delay.

10.3 Making a change
--------------------

A change is written as the connections of spare cells, and
``flow/stages/metal_eco.tcl`` applies it to a level's released
database. It may change connections, wires and vias on Metal1 and above.
It may not change any instance's master, place or orientation, the
filler cells, any layer below Metal1 or the power grid. The stage maps
each cell of the change onto the nearest free spare of that master,
routes again only the nets whose pins changed, and times every changed
path at both corners. A spare flip-flop is stitched into a chain of its
own clock domain, and the chain tables of section 8 then grow by one.
A delay cell of the island goes on its data or scan input where hold at
the fast corner needs it. An antenna violation fails the stage, since a
diode would be a new cell.

The result is signed off with its own configuration. ``frozen`` keeps
the base layers, ports, pins, pin order and outline of the released
database, ``equiv`` compares the netlist with the changed RTL after
synthesis, and ``rtl`` checks that RTL. The stage was rehearsed at both
levels on changes that no release carries, on release 1.4's databases
(run r43, commit 5d40502). It was not rehearsed on run r55's.
