r43: release 1.4 again, with the spare stage's timing guard fixed
==================================================================

Run r43 is the second release run of release 1.4: commit 5d40502, one
``make signoff`` in a fresh clone with an empty build folder, then
``signoff run --release`` at both levels, ``make handoff
HANDOFF_RUN=r43``, ``make model-table HANDOFF_RUN=r43``, the rehearsal
of the metal-only ECO, the pictures, and sign-off's DRC with the kit's
extra rules on both levels' GDS, each with an ``--out`` of its own. It
replaces run r42, whose top ended under release 1.2's setup floor.

Cause
=====

In run r42 the top's setup slack fell from +0.361 to +0.306 ns, on
release 1.3's worst path (read pointer to ``col_data[128]``), while the
spare stage reported that setup had improved. Two faults of the stage's
timing guard hid it (DR-79):

- It timed each database on one OpenRCX extraction, without sign-off's
  via resistances and corner scaling. On that extraction the path had
  more than 0.6 ns of slack.
- It compared only the worst path, and in the flow's own mode the worst
  endpoint was ``u_quad0/scan_en`` (+0.027 ns), which sign-off times only
  in shift mode.

Timed again on sign-off's extraction of run r42's databases, the path
reads exactly sign-off's figures::

    u_output.col_data[128]_reg/D 0.360538     (9_eco, before the stage)
    u_output.col_data[128]_reg/D 0.306135     (10_spares, after it)

The coupling came from signal nets that the stage had routed again.
``_1074_`` gained 8.2 fF to ``status_data[92]``, which had no coupling to
it before (sign-off's SPEF at slow, before and after).

Fix
===

The stage now runs sign-off's extraction (``--only parasitics``) on the
database before and after it and times both in the functional mode, one
SPEF a corner. Besides the worst slack and the clock arrivals, it
lists every endpoint within 0.5 ns (setup) and 0.1 ns (hold) of the
worst with the nets of its path. An endpoint that ends within 0.1 ns
(setup) or 0.05 ns (hold) of the worst slack before the stage, having
lost more than 10 ps (setup) or 3 ps (hold), starts another round.

A first version kept clear only the rerouted nets found beside the
path. In trial its third round still ended at +0.301 ns, because
another rerouted net took the track that the first had been kept from.
The stage now also protects, in every later round, the nets of such a
path and every net whose global route shares a gcell with their wires
on one layer, so no net that could reach the path is routed again.
Rounds go up to four.

The top's rounds in the release make, as in the trial on run r42's
databases (equal by SHA-256 up to ``9_eco.odb`` at both levels):

=====  ========================================================  =====================
round  ends with                                                 kept clear after it
=====  ========================================================  =====================
1      5 clock nets with over 100 um beside them, raster latest  82 nets, 136 path
       register +48 ps, 477 hold endpoints                       nets protected
2      ``clk_reg`` latest register +3.0 ps                       18 nets
3      2 hold endpoints (0.058 to 0.054 ns, 0.069 to 0.064 ns)   12 nets
4      closed: setup +0.361 to +0.357 ns, hold +0.032 to         
       +0.032 ns, arrivals within 2.3 ps                         
=====  ========================================================  =====================

The quad closed in its first round, as in run r42, and its databases
are equal to run r42's by SHA-256.

The release make
================

``make signoff`` took 1 h 56 min 44 s (7,004 s), with a CI run beside
it for 10 minutes. The top's spare stage took about 17 minutes for its
four rounds. It printed::

    SIGNOFF PASS dcr_quad: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS dcr_top: 30 passed; not applicable: lock, rebuilt, faults, record
    FAIL  check-spares
    1 of 19 own checks failed; 0 of 2 levels not signed off

The spacing check failed on its 40 um bound alone, as in run r42::

    FAIL  register_reach       90  of 91 registers beyond 40.0 um of a spare flip-flop, inverter or gate, worst flop 210.54 um (u_control.force_without_reg), ...
    FAIL  register_reach      103  of 269 registers beyond 40.0 um of a spare flip-flop, inverter or gate, worst flop 100.32 um (u_registers.held_col_width\[6\]_reg), ...

At the top the bound is missed by more than in run r42 (93 registers,
95.5 um), because the protected nets keep 2,423 more nets' Metal1 and
Metal2 clear of spare cells.

Sign-off, by level. Release 1.3's figures are run r39's, and the quad's
are equal to run r42's:

==============================  ==============  ==============  ==============  ==============  ==============
figure                          quad r39        quad r43        top r39         top r42         top r43
==============================  ==============  ==============  ==============  ==============  ==============
setup, slow (ns)                +0.120          +0.130          +0.361          +0.306          +0.357
hold, worst corner (ns)         +0.027          +0.028          +0.032          +0.031          +0.032
own power (mW)                  20.96           20.96           9.39            9.39            9.39
clock power (mW)                5.831           5.833           4.173           4.175           4.172
leakage (mW)                    0.0067          0.0068          0.0032          0.0034          0.0034
IR drop                         0.124%          0.123%          0.089%          0.086%          0.075%
``clk_raster`` mean (ns)                                        3.164           3.164           3.164
``clk_acq`` mean (ns)                                           2.582           2.583           2.580
``clk_reg`` mean (ns)                                           1.014           1.014           1.013
==============================  ==============  ==============  ==============  ==============  ==============

The top's hold is +0.0317 ns, equal to release 1.3's in run r40. Flat timing over
both levels' extracted parasitics::

    PASS  setup       func slow: WNS 0.163 ns, TNS 0.000 ns
    PASS  hold        func fast: WNS 0.028 ns, TNS 0.000 ns
    PASS  insertion   func slow: 3.537 ns at u_drain.g_quad[1].u_receive.g_entry[3].word[16]_reg/CLK, at most 5.1 ns
    PASS  skew        func slow: 0.687 ns, earliest 2.850 ns at u_quad3/u_window.g_entry[4].entry[8]_reg/CLK, at most 0.7 ns
    PASS  interface   func slow: insertion 3.537 ns, +0.047 ns from release 1.2's 3.490 ns, within 0.05 ns
    PASS  interface   func slow: insertion 3.537 ns, +0.000 ns from release 1.3's 3.537 ns, within 0.01 ns
    PASS  setup       shift slow: WNS 1.208 ns, TNS 0.000 ns

The flat setup in shift mode ends 0.014 ns under release 1.3's +1.222
ns and 0.454 ns above its floor. It was not traced.

Release, hand-off and DRC
=========================

``signoff run --release``: ``dcr_quad`` SIGNOFF PASS, 30 checks, and
``dcr_top`` SIGNOFF PASS, 31 checks (629 s each, side by side, the
quad's with ``--out build/signoff/dcr_quad.release``). ``make handoff
HANDOFF_RUN=r43`` passed every view check (292 s;
``runs/r43_handoff_manifest.txt``, whose "uncommitted changes" are
``runs/signoff.csv`` as the runs' ``--record`` wrote it, committed
since), and ``make handoff-defects`` passed. The models match the routed
top within 2.6 ps at every corner (largest at ``rec_armed``). ``make
model-table HANDOFF_RUN=r43`` wrote ``doc/generated/model_table.rst``
from r43's models, which differ from r42's by at most 0.08 ns
(``scan_out`` on ``clk_raster``).

Extra-rule DRC (``signoff/extra_rules/``, ``--only drc``, own ``--out``):
862 rules, 0 markers on the quad's GDS (561 s) and 0 on the top's (1,099
s, the quad a black box judged by its own run).

Metal-only ECO rehearsal
========================

``make metal-eco-rehearsal`` ran on this build after the release runs,
beside the hand-off, in 1,679 s. The quad's change, on a database equal
to run r42's, gave run r42's figures again (15 nets routed again,
1,245 um added, sign-off setup +0.129 ns and hold +0.028 ns). The top's
change took other spare cells than in run r42, since its islands moved::

    ECO: start_toggle               on spare_s12_flop0        sg13g2_sdfrbpq_1          86.5 um from its logic
    ECO: start_toggle clocked on leaf clknet_3_1__leaf_u_capture.gated_clk_config of u_capture.u_gate_config.u_cell, 15.8 um away
    ECO: start_toggle reset         on spare_i05_buf0         sg13g2_buf_8             133.0 um from its logic
    ECO: start_toggle_next          on spare_s33_nor0         sg13g2_nor2_1              8.3 um from its logic
    ECO: start_parity               on spare_s15_inv1         sg13g2_inv_1              11.0 um from its logic
    ECO: +431.0 um of wire on 12 nets
    ECO: start_toggle               to       spare_s12_flop0/SCD          +6.968     +7.754     +0.945     +0.315

Both levels passed all 16 listed checks (``frozen`` 5 of 5, 0 changes
to the base layers); the top read setup +0.357 ns and hold +0.032 ns.
Scan shift passed with the top's chain 17 grown from 1,243 to 1,244
flip-flops, and the four-state check passed at both levels. The system
bench was left out, as in run r42, since each change alters what it
sees.

Not run or open
===============

- The 40 um bound stays missed at both levels (``signoff/pending``,
  DR-75).
- The flat shift-mode setup, 0.014 ns under release 1.3's, was not
  traced.
- The top's hold endpoints that round 1 moved were caused by the clock
  drift. Their paths' nets were still protected in the later rounds,
  which kept 2,348 nets as routed that no coupling had reached. No trial
  measured what a guard that leaves them out would give.
