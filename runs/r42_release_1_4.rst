r42: release 1.4 with spare cells
=================================

Run r42 is the release run of release 1.4: commit 7c4c9d0, one ``make
signoff`` in a fresh clone with an empty build folder, then ``signoff run
--release`` at both levels, ``make handoff HANDOFF_RUN=r42``, ``make
model-table HANDOFF_RUN=r42``, the rehearsal of the metal-only ECO, the
pictures, and sign-off's DRC with the kit's extra rules on both levels'
GDS, each with an ``--out`` of its own.

``make signoff`` took 1 h 47 min 21 s (6,441 s), with the metal-only
rehearsal and a CI run beside it for part of the time. It printed::

    SIGNOFF PASS dcr_quad: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS dcr_top: 30 passed; not applicable: lock, rebuilt, faults, record
    FAIL  check-spares
    1 of 19 own checks failed; 0 of 2 levels not signed off

The spacing check failed on its 40 um bound alone. Every other own check
passed, ``interface-release-1-3`` among them.

Both levels are signed off. Two own checks are not met: the spacing
check misses its 40 um bound at both levels, and the top's setup slack
ends under release 1.2's floor. Both are rows of ``signoff/pending``.

Spare stage trials
==================

The spare stage was first run on copies of run r40's routed and repaired
databases, which equal release 1.3's, until it closed at both levels.
Each change came from reading the run before it.

- Quad islands of the top's make-up with 19 satellites took the quad to
  53.50% (run r41). The quad's island now holds one flip-flop, one NAND,
  one NOR and four tie cells (215.91 um2 against 322.96 um2), and
  satellites (90.72 um2) take only what stays under 52.95%.
- With nets to ports and to macro pins kept as routed and no spare
  beside them, 169 cells of the quad's south band, between the SRAMs,
  found no island within 150 um. Only nets to ports keep their wiring
  now. Run r41's four shorts lay in the pin field of the quad's south
  edge.
- Blocking the free tracks beside every clock wire while the router ran
  (12,954 stretches at the quad, 12,534 at the top) left 980 violations
  after five passes at the top, and was dropped.
- The top's first round, with every other change in, routed cleanly but
  moved its clocks and its hold::

      Spares: clk_raster earliest register at slow 2.7267 ns before, 2.7425 ns after
      Spares: clk_raster latest register at slow 3.2282 ns before, 3.2721 ns after
      Spares: clk_raster mean register at slow 3.0445 ns before, 3.0679 ns after
      Spares: worst hold, fast slack 0.022 ns before, 0.007 ns after, on extracted parasitics

  The cause is coupling. In run r41's top, one rerouted net (``net1707``,
  1,136 to 1,171 um) ran beside ``clknet_1_1_0_clk_raster_strip_net_regs``
  and added 14.8 fF to it (OpenRCX, before against after). The stage now
  measures the rerouted wire beside each clock net and every clock's
  register arrivals. When they move, it starts again from the database
  as found without the nets that added wire beside a clock net (DR-76).

The release's own stage gave the same lines as the last trials, and its
databases are equal to theirs byte for byte.

=====================================  ====================  ====================
figure                                 quad                  top
=====================================  ====================  ====================
rounds                                 1                     2 (first: clocks
                                                             moved 23 ps)
full islands, satellites               26, 4                 27, 48
spare cells                            410                   1,026
spare area                             5,976.6 um2, 1.58%    14,468.0 um2, 5.53%
utilization (outline check)            52.12% to 52.94%      33.07% to 34.90%
cells beyond 150 um                    0 (worst 149.85)      0 (worst 149.50)
registers beyond 40 um                 90 of 91              93 of 269
worst flip-flop, inverter, gate (um)   210.5, 152.0, 153.7   95.5, 43.1, 41.3
island spread, at most                 186.5 um              137.6 um
tie nets, signal nets routed again     112, 644              360, 390
router and antenna violations          0, 0                  0, 0
rerouted wire beside clock nets        +181.2 um             +210.8 um
setup, slow (ns), before and after     +0.367, +0.371        +0.165, +0.173
hold, fast (ns), before and after      +0.023, +0.024        +0.022, +0.022
largest move of a clock's arrivals     1.2 ps                2.4 ps
stage time                             255 s                 about 8 min
=====================================  ====================  ====================

The slack and arrival figures are the flow's own, on OpenRCX extraction.
The quad's satellites stop at four because its window leaves no more
room: the stage left out 62 for the limit. No register of the quad's
close loop has a spare flip-flop within 40 um. The quad's worst is
``u_control.force_without_reg`` at 210.5 um.

The release make
================

The first attempt at commit 87fc9f3 stopped at the top's ECO. Its
sign-off extraction named the final quad's views, which a clean make
builds only later. The top is built against the quad's views from
before its spare cells, so its ECO now takes those (commit c59952a). The
same build, resumed, signed off both levels. Its interface check against
release 1.3's floorplans, run end to end for the first time, refused to
start, because the configurations named no macros. Commit 7c4c9d0 adds
them, and both levels then passed 4 of 4 items. The release make was
then started again from an empty build folder at 7c4c9d0.

Sign-off, by level. Release 1.3's figures are run r39's, and those
with more digits are from run r40's clean make of it:

==============================  ==============  ==============  ==============  ==============
figure                          quad r39        quad r42        top r39         top r42
==============================  ==============  ==============  ==============  ==============
setup, slow (ns)                +0.120          +0.130          +0.361          +0.306
hold, worst corner (ns)         +0.027          +0.028          +0.032          +0.031
own power (mW)                  20.96           20.96           9.39            9.39
clock power (mW)                5.831           5.833           4.173           4.175
sequential power (mW)           7.27            7.27            4.03            4.03
combinational power (mW)        1.86            1.86            1.19            1.19
leakage (mW)                    0.0067          0.0068          0.0032          0.0034
IR drop                         0.124%          0.123%          0.089%          0.086%
``frozen``                      4 of 4          8 of 8          4 of 4          8 of 8
==============================  ==============  ==============  ==============  ==============

``frozen`` kept placement, clock tree, netlist (spare cells aside),
ports, pins, pin order and outline against each level's ``9_eco.odb``
with 0 changes. The top's mean arrivals are 3.164, 2.583 and 1.014 ns
(``clk_raster``, ``clk_acq``, ``clk_reg``; r39: 3.164, 2.582, 1.014).

The top's setup ends 0.055 ns worse than release 1.3's, and 0.008 ns
under release 1.2's floor of +0.314 ns. The worst path is the same as in
release 1.3, and no net on it was routed again. Its data arrives 0.055 ns
later, mostly at ``_2779_`` (``_1074_``: 53.3 fF in r40, 56.6 fF now)::

    r40:       2   53.2774    0.7624    0.8405    8.0141 ^ _2779_/Y (sg13g2_nor4_2)
    r42:       2   56.6456    0.8047    0.8731    8.0652 ^ _2779_/Y (sg13g2_nor4_2)
                                                              0.3605 slack (MET), r40
                                                              0.3061 slack (MET), r42

Rerouted neighbours couple to it. The stage's timing guard reads only the
flow's worst path, which is another one and improved (+0.165 to +0.173
ns). A guard over every path near the worst would have caught it. This
is listed in ``signoff/pending`` (top-setup-floor).

Flat timing over both levels' extracted parasitics::

    PASS  setup       func slow: WNS 0.163 ns, TNS 0.000 ns
    PASS  hold        func fast: WNS 0.028 ns, TNS 0.000 ns
    PASS  insertion   func slow: 3.539 ns at u_drain.g_quad[1].u_receive.g_entry[3].word[6]_reg/CLK, at most 5.1 ns
    PASS  skew        func slow: 0.689 ns, earliest 2.850 ns at u_quad3/u_window.g_entry[4].entry[8]_reg/CLK, at most 0.7 ns
    PASS  interface   func slow: insertion 3.539 ns, +0.049 ns from release 1.2's 3.490 ns, within 0.05 ns
    PASS  interface   func slow: insertion 3.539 ns, +0.002 ns from release 1.3's 3.537 ns, within 0.01 ns
    PASS  setup       shift slow: WNS 1.227 ns, TNS 0.000 ns

The outline check reads the quad at 52.94% (22,424 cells, 384,303 um2).
The spacing check passed everything but the 40 um bound at both levels.
Its free connections now leave out leaves near the latest register:

    Free connection latest register: u_column_queue.column_word\[1\]_reg on clk_raster at 2.030 ns at slow
    PASS  free_connections      0  25 kinds of free connection, 2 with none free (branch u_column_queue.u_column_gate.u_cell, branch u_drain.u_output_gate.u_cell)

``signoff run --release``: ``dcr_quad`` SIGNOFF PASS, 30 checks, and
``dcr_top`` SIGNOFF PASS, 31 checks (622 s each, side by side; the
quad's with ``--out build/signoff/dcr_quad.release``, so that the top's
``levels`` read the make's own quad run). ``make handoff HANDOFF_RUN=r42``
passed every view check (332 s; ``runs/r42_handoff_manifest.txt``, whose
"uncommitted changes" are ``runs/signoff.csv`` as the runs' ``--record``
wrote it, committed since), and ``make handoff-defects`` passed. The
manifest names the new view ``dcr_spares.txt``. ``make model-table
HANDOFF_RUN=r42`` wrote ``doc/generated/model_table.rst`` from r42's
models.

Extra-rule DRC (``signoff/extra_rules/``, ``--only drc``, own ``--out``):
862 rules, 0 markers on the quad's GDS (591 s) and 0 on the top's (1,138
s, the quad a black box judged by its own run).

Metal-only ECO rehearsal
========================

``make metal-eco-rehearsal`` ran on the resumed build of commit
c59952a, whose quad and top databases equal the release make's byte for
byte (``final.odb``, ``10_spares.odb`` and ``final.def`` of both levels by SHA-256). The quad's change is a register on the boundaries'
gated clock that masks the forced close after a close. The stage put it
on spare cells and routed 15 nets again, 1,245 um of wire added in all:

==========================  ====================  ========  ====================
use                         spare                 distance  cell
==========================  ====================  ========  ====================
``close_shift``             ``spare_i07_flop0``   49.1 um   sg13g2_sdfrbpq_1
its clock leaf              ``spare_i07_leaf0``   163.6 um  sg13g2_buf_4
its reset buffer            ``spare_i07_buf0``    156.7 um  sg13g2_buf_8
its scan-input delay        ``spare_i07_delay1``  167.7 um  sg13g2_dlygate4sd3_1
``force_after_close_n``     ``spare_s02_inv0``    43.5 um   sg13g2_inv_1
``force_after_close_held``  ``spare_i07_nor0``    41.8 um   sg13g2_nor2_1
==========================  ====================  ========  ====================

On the trial databases the stitched scan input read -0.051 ns of hold
at fast. The stage now puts the island's second delay cell on a scan or
data input that reads under 0.05 ns on placement estimates (0.022 ns
here, 0.235 ns with it). The changed paths' slack::

    ECO: close_shift                through  spare_i07_flop0/Q            +2.373     +5.867     +0.814     +0.330
    ECO: close_shift                to       spare_i07_flop0/D            +2.847     +6.142     +1.376     +0.470
    ECO: close_shift                to       spare_i07_flop0/SCD          +6.669     +7.625     +0.958     +0.323

Sign-off of the changed quad passed all 16 checks that it ran. Setup is
+0.129 ns against the floor of +0.024 ns, and hold is +0.028 ns.
``frozen`` kept base layers, ports, pins, pin order and outline with 0
changes. Scan shift passed, with chain 1 grown from 784 to 785
flip-flops, and so did the four-state check.

The top's change is a register on the configuration's gated clock that
flips at each start, whose inverse CYCLES bit 31 reads. The stage put it
on a satellite's flip-flop and NOR, 82.3 and 6.4 um from its logic, and
another satellite's inverter, 27.4 um away. A satellite holds no clock
leaf or reset buffer, so those came from the nearest full islands, 214.8
and 209.8 um away. It routed 14 nets again, 779 um of wire added in all::

    ECO: start_toggle               through  spare_s08_flop0/Q            +6.944     +7.715     +0.546     +0.192
    ECO: start_toggle               to       spare_s08_flop0/D            +7.331     +7.868     +0.649     +0.234
    ECO: start_toggle               to       spare_s08_flop0/SCD          +7.680     +7.999     +0.164     +0.038

Sign-off of the changed top passed all 16 checks that it ran, with setup
+0.306 ns and hold +0.031 ns, as the release's. ``frozen`` kept base
layers, ports, pins, pin order and outline with 0 changes. Scan shift
passed, with chain 16 grown from 1,244 to 1,245 flip-flops, and so did
the four-state check, which is no test of a missing reset on the top's
netlist (run r41). The rehearsal took 23 minutes for both levels.

The system bench was left out, since each change is meant to alter what
it sees.
