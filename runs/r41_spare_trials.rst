============================================================
r41: spare-cell stage and metal-only ECO trials, not closed
============================================================

Run r41 tried the spare-cell stage of release 1.4 (specification,
section 7) on copies of run r40's routed and repaired databases
(``9_eco.odb`` of both levels, equal to release 1.3's), the checks that
go with it, and the metal-only ECO stage with its rehearsal. The stage
does not close yet: the tie nets of spare cells placed in a routed
database do not route without touching other nets. Release 1.4 is not
built; ``make signoff`` of this commit stops at the spare stage.

The top built against the quad before its spare cells
=====================================================

The make chain of ``flow/top.mk`` was run from r40's routed quad in a
scratch folder: the finish stage on ``9_eco.odb`` as ``base_final.odb``,
sign-off's extraction of it, the quad's views, and the top's stages up to
its ECO against those views. The top's ``5_place.def`` and ``6_scan.def``
and its ``9_eco.odb`` are byte for byte those of r40 (and so of release
1.3), and the tree stage printed r40's lines::

    Branch clk_raster: 0 delay cells (), own registers 1.524 ns behind the quads' clock pins at slow, 1.543 ns wanted
    Branch clk_acq: 2 delay cells (sg13g2_dlygate4sd3_1 sg13g2_buf_16), own registers 1.080 ns behind the quads' clock pins at slow, 1.071 ns wanted

The spare cells of the quad therefore cannot move the top's trees or its
clock interface, which the spare cells of the top itself leave alone
since no existing cell or clock net of the top changes.

First attempt: full islands, only the tie nets routed
=====================================================

Full islands of 13 cells (two flip-flops) were chosen by a greedy cover
on a grid of candidate centres, first for 91 close-loop registers within
40 um of an island's centre, then for every cell within 150 um
(Manhattan). Each island's cells stand in units with a tie cell of their
own, in free sites that hold no routed Metal1 and have a free Metal2
track over every tied pin. The guides of every other net were cleared so
that the detailed router routed only the tie nets, in at most 8 passes.

=====================================  ==================  ==================
figure                                 quad                top
=====================================  ==================  ==================
islands                                50                  56
spare cells (tie cells)                1,050 (400)         1,176 (448)
spare area                             15,332 um2, 4.05%   17,172 um2, 6.57%
utilization, core less macros, halos   52.12% to 54.23%    33.07% to 35.24%
cells beyond 150 um                    0 (worst 149.78)    0 (worst 149.50)
registers beyond 40 um                 4 (worst 85.05)     0 (worst 38.20)
router violations after 8 passes       97 (95 shorts)      8
existing cells or wiring changed       0                   0
stage time                             about 12 min        5.5 min
=====================================  ==================  ==================

Every violation is a Metal2 short between a tie net and a routed net
that crosses the unit, for example::

    violation type: Short
        srcs: net:net6722 net:spare_i42_tie1_net
        bbox = (839.9000, 122.9150) - (840.1000, 123.2050) on Layer Metal2

Tightening the site rules (a free Metal2 track over every tied pin, in
an adjacent row too, one free Metal3 track along each unit) brought the
quad's first pass from 1,660 violations to 222, but the passes stopped
near 100. Moving the units of violating tie nets made the top worse (8
to 14). The quad also passed its utilization limit (53.38% on the
outline check's measure, against 53.0%), and four registers above list
bank 1's halo (``u_control.force_without_reg``,
``force_after_close_reg``, ``compare_live_reg``,
``u_column_queue.room_without_reg``) stayed 41 to 85 um from any island.

Finished with the shorts in place, for checking only, the levels' timing
did not move (quad setup +0.366 ns against +0.367 ns before, top +0.165
ns against +0.165 ns, by the flow's own extraction), the rule check
passed at both, and ``make check-spares-defect`` rejected the quad with
four islands removed, naming ``u_column_queue.column_word[1]_reg`` at
248.52 um. Sign-off's ``frozen``, ``structure``, ``equiv`` and ``rtl``
on the top with its spare cells passed: ``frozen`` 8 of 8 items with
1,176 cells added, none moved or removed, 448 nets rerouted (the tie
nets); ``structure`` needs no entry for the spare cells.

Second attempt: satellites, and neighbouring signal nets routed again
=====================================================================

An independent review of the plan (DR-64 to DR-72) had shown that full
islands at every 40 um register break the quad's utilization, and that
the 40 um bound must be measured to the cells that a fix needs. The
stage was changed accordingly:

- full islands (now with two delay cells, 322.96 um2) cover the 150 um
  bound in a straight line only;
- satellites of six cells (119.75 um2) stand beside the listed
  registers, and a register's distance is taken to the nearest spare
  flip-flop, inverter and two-input gate;
- no spare cell lies under clock wiring on Metal2;
- the tie nets are routed in one detailed-route run, at most 10 passes,
  together with every signal net whose Metal1 or Metal2 lies beside a
  spare cell, which loses its wires and keeps its global route. No clock
  net is routed again, and the stage compares every other net's wiring.

A plan that routed the tie nets first and then, round by round, the
signal nets that they shorted did not work in one session: the detailed
router read the design once, and its second round reported the first
round's shorts at the same places, even for units that had been moved.

=====================================  ====================  ====================
figure                                 quad                  top
=====================================  ====================  ====================
full islands, satellites               24, 19                26, 45
spare cells                            699                   977
spare area                             10,026 um2, 2.65%     13,786 um2, 5.27%
utilization (outline check)            51.30% to 52.66%      33.07% to 34.81%
cells beyond 150 um                    0 (worst 149.87)      0 (worst 149.13)
registers beyond 40 um                 65 of 91              93 of 269
worst flip-flop, inverter, gate (um)   139.5, 93.4, 93.7     95.5, 46.0, 41.6
tie nets, signal nets routed again     249, 1,049            343, 466
router violations                      4 shorts              0
antenna violations                     1 (net7144)           0
other nets' wiring changed             0 of 21,038           0 of 9,592
setup, slow (ns), before and after     +0.367, +0.360        +0.165, +0.142
hold, fast (ns), before and after      +0.023, +0.023        +0.022, +0.007
stage time                             734 s (failed)        309 s
=====================================  ====================  ====================

The slack figures are the flow's own, on OpenRCX extraction with
propagated clocks, not sign-off's (sign-off read +0.032 ns of hold at
the top of release 1.3, where the flow reads +0.022 ns). The quad's four
shorts lie between rerouted nets (net6776 and net8819 twice, net6776 and
``cfg_start_time[1]``, net6790 and ``cfg_start_time[24]``); leaving the
SRAM nets out of the reroute gave 26. The top's rerouted nets grew from
137,446 to 138,084 um in all (the longest, net1728, from 1,221 to 1,265
um), and the top's hold fell by 0.015 ns, which sign-off has not judged.

The 40 um bound is missed because no legal site lies nearer to those
registers once routed Metal1, Metal2 over the tied pins and clock Metal2
are kept clear: dropping the free-track rule brought the top to 41
registers beyond, but its routing then failed with 47 violations (the
quad 26). On the finished databases, the rule check passed at both
levels, ``scripts/check_spares.tcl`` failed only on the 40 um bound,
and its defect case (island i13 removed) named
``u_column_queue.column_word[20]_reg`` at 220.06 um. The free
connections passed, with two branches of the quad (``u_column_gate``
and ``u_output_gate``) and the top's ``acq_rst_n`` reported as having
no free load; the exclusions of section 7.3 (leaves near the latest
register, the top's ``clk_acq`` leaves) are not in the check yet.

.. image:: img/r41_quad_spares.png
   :alt: the quad's spare cells of the second attempt, green over the placed cells

.. image:: img/r41_top_spares.png
   :alt: the top's spare cells of the second attempt, green over the placed cells

Found on the way
================

``scripts/check_outline.tcl`` takes the quad's SRAM halo from the top's
setup (3.78 um in y) instead of the quad's own (7.56 um), so its 51.30%
for the routed quad is measured on 11,577 um2 more free area than the
quad's halos leave. On the quad's own halos the figure is 52.12% before
the spare cells and 53.50% after the second attempt's, over the window's
53.0%. The check was not changed in this run.

Metal-only ECO rehearsal
========================

``make metal-eco-rehearsal`` applies each level's patch in ``eco/`` to a
scratch copy of ``rtl/``, resynthesizes it for ``equiv``, runs
``flow/stages/metal_eco.tcl`` with the level's change file on the
level's routed database with spare cells, and then sign-off with
``signoff/dcr_*_metal_eco.toml`` (the checks of the ECO's configuration,
``frozen`` keeping ``base_layers``, ports, pins, pin order and outline
against that database), scan shift and the four-state check. The bench
is left out, since the change is meant to alter what it sees. Neither
patch is in any release.

- Quad: a register ``close_shift`` on the boundaries' gated clock
  records whether the last boundary shift was a close, and masks
  ``force_after_close``, so that the flush closes at most every second
  cycle.
- Top: a register ``start_toggle`` on the configuration's gated clock
  flips at every start, and CYCLES bit 31 carries its inverse.

The runs that reached sign-off used release 1.3's databases with test
islands cut into them for the rehearsal (fill taken out where they
stand), not the spare stage's databases; the spare cells therefore carry
other names (``spare_i1_*``, ``spare_t1_*``, ``spare_t2_*``). On the
spare stage's first-attempt databases the ECO stage refused its result:
the top read 12 to 35 router violations (0 with island i13, which holds
one of that attempt's shorts, left out), and the quad 99 after 46
minutes, when the run was stopped. The stage's lines of
the quad::

    ECO: close_shift                on spare_i1_flop0         sg13g2_sdfrbpq_1         421.0 um from its logic
    ECO: close_shift clocked by a new leaf spare_i1_leaf0 on u_compare.boundary_clk of u_compare.u_boundary_gate.u_cell, 54.4 um away
    ECO: close_shift stitched into the clk_raster chain between u_window.g_entry\[0\].entry\[14\]_reg and u_window.g_entry\[5\].entry\[13\]_reg, 70.0 um of chain, scan enable from net8965
    ECO: force_after_close_held     on spare_i1_nor0          sg13g2_nor2_1            146.2 um from its logic
    ECO: close_shift hold at fast 0.907 ns on placement estimates
    ECO: 13 nets routed again: ...

and of the top::

    ECO: start_toggle               on spare_t2_flop0         sg13g2_sdfrbpq_1          10.4 um from its logic
    ECO: start_toggle clocked on leaf clknet_3_7__leaf_u_capture.gated_clk_config of u_capture.u_gate_config.u_cell, 64.4 um away
    ECO: start_toggle stitched into the clk_raster chain between u_snapshot.copy_cycles\[10\]_reg and u_snapshot.copy_cycles\[0\]_reg, 89.6 um of chain, scan enable from net4730
    ECO: start_toggle hold at fast 0.275 ns on placement estimates
    ECO: 12 nets routed again: ...

Sign-off of the rehearsal, on those trial databases:

=============  ==========================================  ==========================================
check          quad                                        top
=============  ==========================================  ==========================================
equiv, rtl     pass                                        pass
structure      pass                                        pass
crossings      pass                                        pass
frozen         pass: base layers 0 changes, 13 nets        pass: base layers 0 changes, 12 nets
               rerouted                                    rerouted
placement      pass                                        pass
routing        pass                                        pass
antenna        pass                                        pass
drc            fail: 96 of NW.b (N-well space, 0.62 um)    fail: 45 of NW.b
lvs            pass                                        pass
corners,       pass                                        pass
parasitics
slack          fail: setup -0.003 ns, boundary[35] to      pass: setup +0.361 ns, hold +0.113 ns
               ``u_window.g_entry[6].flag[1]_reg``         at slow
electrical     pass                                        pass
clocks, ir     pass                                        pass
=============  ==========================================  ==========================================

The N-well spacing markers lie among the spare cells of the trial
databases, in the gaps where fill was taken out for the test islands and
not put back, so they come from the test databases, not from the metal
change, which ``frozen`` shows left every base layer alone. Sign-off's
``drc`` on the second attempt's quad, finished with its four router
shorts, passed (3 of 3 items, 243 s, no N-well marker), so the spare
stage's own placement does not give them; the deck's rules do not
include shorts between two nets, which stay open in the stage's own
verdict.

The quad's slack check also failed on hold at fast, -0.018 ns
(``u_window.g_entry[7].flag[0]_reg`` to ``u_compare.boundary[164]_reg/SCD``,
a stitched scan path), and its setup miss of 0.003 ns is on a close-loop
path against the floor of +0.024 ns, with the flip-flop 421 um from its
logic. The same two misses came with the new clock leaf on two levels of
the boundary branch, and an earlier version of the stage, with the leaf
one level below the gate, read +0.115 ns setup and +0.022 ns hold, so
the cause is not isolated. Scan shift passed on the changed quad (chain
1 785 flip-flops long) and on the changed top (20 chains, longest
1,245), and the four-state check passed on both. That check passes on
the top's netlist even with a reset left out, so it catches no missing
reset at the top; its defect target uses the quad level.

What is open
============

- The quad's spare stage does not close its routing (4 shorts, 1
  antenna violation), so ``make signoff`` stops there.
- The 40 um bound is missed at both levels.
- The outline check's halo, above.
- Rerouting signal nets beside the spare cells moves the top's hold by
  0.015 ns on the flow's figures; sign-off has not judged either level
  with spare cells.
- The exclusions of section 7.3 in the free connections.
- The rehearsal ran on trial databases, not on the spare stage's, and
  missed the quad's setup floor and the DRC's N-well spacing there.
