===================================================
r33: release 1.2, the gap limit as a functional ECO
===================================================

Release 1.2 fixes DR-26: a gap of 2^33 ticks or more now loses the quad's
stream and sets LOST, where release 1.1 repaired it modulo 2^33 and left
that quad's columns 2^33 / W columns off the others' with no flag. The
change is made as a functional ECO on release 1.1's routed quad (run
r32), so that its closure is kept. The top keeps release 1.1's routed
database and takes the new quad's views and GDS.

The patch
=========

The RTL change is in ``dcr_quad_list_write.v`` alone: ``acq_alive``,
which a tie cell held at 1, now falls when the gap reaches 2^33 and
rises again once the raster side has dropped ``reader_alive``, and
``write_open`` falls with it. The raster side already treats a low
``acq_alive`` as an acquisition reset, so no register, port or crossing
is added. ``flow/dcr_quad/function_eco.tcl`` writes the same logic gate
by gate into the routed database (``flow/stages/function_eco.tcl``):
the fillers are removed, the new cells start beside the registers they
feed and only they are legalized, the nets whose pins changed lose their
wires and are routed again with the clock trunks held, one antenna round
follows if needed, and the fill goes back.

The first trial wrote the RTL's expression as it stands: a NAND of the
next gap's top bit, a NAND3, a mux and an AND into ``write_open_reg``.
``acq_alive_reg`` lies beside the raster side's synchronizer, 0.7 mm
from the write side, so two of those gates drove that distance. The
flow's own extraction read::

    final: slow corner, setup WNS -0.591 ns, hold WNS 0.173 ns
    0.134  8.631 v _26433_/Y (sg13g2_nand2_1)           gap_next[32]
    0.249  8.880 v eco_gap_top_fall/Y (sg13g2_nand2b_1)
    0.925  9.805 v eco_gap_limit/Y (sg13g2_nand3b_1)     0.071 pF
    0.823 10.628 v eco_alive_select/X (sg13g2_mux2_1)    0.085 pF
    0.420 11.048 v eco_write_open_gate/X (sg13g2_and2_1)
           11.053   data arrival time at write_open_reg/D, required 10.462

The next gap's top bit comes at the end of the gap adder (8.63 ns of the
10 ns acquisition period), so the patch was rewritten with that bit one
gate from each register: ``alive_next = (acq_alive & gap_next[32]) |
alive_early`` and the same form for ``write_open``, where the early terms
come from registers only. All gates stand beside ``gap[32]_reg``, an
``sg13g2_a21o_2`` drives the wire back to ``acq_alive_reg``, and a
buffer beside ``acq_alive_reg`` carries ``acq_alive`` to the write side,
so that the crossing's 3.0 ns bound sees no long wire. The flow then read
+0.226 ns, release 1.1's own figure. A third trial renamed four cells
whose names equalled their output nets' (Yosys refused the netlist in
sign-off's equivalence check); the stage now rejects such names.

The patch adds no register, so the clock tree and the scan chains stay
as they are, and no new cell has five or more signal pins, so the
padding rule asks nothing of them; the legalizer keeps the padding of the
cells around them. The patch adds eight cells and removes the tie cell:

==========================  ===============  =============================================
cell                        master           function
==========================  ===============  =============================================
eco_acq_alive_buffer        sg13g2_buf_4     acq_alive towards the write side
eco_gap_near_limit          sg13g2_nand3_1   ~(write_open & gap[32] & gap[31])
eco_reader_alive_inv        sg13g2_inv_1     ~reader_alive_sync
eco_alive_early_select      sg13g2_mux2_1    the early term of alive_next
eco_write_open_early_gate   sg13g2_and2_1    cfg_arm & reader_alive_sync & early term
eco_write_open_alive_gate   sg13g2_and2_1    cfg_arm & reader_alive_sync & acq_alive
eco_alive_next_gate         sg13g2_a21o_2    next acq_alive
eco_write_open_next_gate    sg13g2_a21o_1    next write_open
==========================  ===============  =============================================

The gap limit test
==================

``verif/dcr_gap_limit_tb.sv`` passes on release 1.2's RTL (9 captures,
4.33 ms simulated in about 8 s) and fails on release 1.1's, which
``make gap-limit-release-1-1`` requires of it. Its first lines and end on
release 1.1's RTL::

    ERROR 377.194 us: quad 0 lost at 2^33, others two tiles on, gap 8589934592: LOST 0000, expected 0001
    ERROR 378.154 us: quad 0 lost at 2^33, others two tiles on: DROPPED0 35081, expected 35080: ...
    ERROR 412.231 us: quad 0 lost at 2^33, others two tiles on: 1536 columns sent before the stop, ...
    ERROR 2001.534 us: quads 0 and 3 lost in one cycle, both lost: LOST 0000, expected 1001
    BENCH FAIL: 55 errors

Trial on run r32's databases
============================

The ECO stage ran on run r32's routed quad, and a copy of each sign-off
configuration named the trial's files. The quad passed every check but
``record``, which has no row for a trial's name::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    4 of 4 items passed
    PASS  frozen       7 of 7 items passed
    figures: ... setup_slack_ns=0.023588 hold_slack_ns=0.007984 ...
    SIGNOFF FAIL trial (not signed off): 30 passed; failed: record

The top's trial, on the new quad views and GDS, passed every check but
``record``, ``levels`` (the quad trial's verdict, failed on ``record``)
and ``frozen``, which refused a start equal to the final database's file
(``frozen.start is the final layout itself``). The top's database is
release 1.1's file, so its ``[frozen]`` start is now release 1.1's DEF;
with it the trial passed 9 of 9 frozen items.

Release run
===========

Run r33 is one ``make signoff`` of commit ad3da72 in a fresh clone with
an empty build folder. It took 1 hour 6 minutes 35 seconds of wall time
(``/usr/bin/time``; largest process 3.6 GB), with CI and a DRC run beside
it for part of the time::

    01:52  release 1.1's quad synthesis, from commit e3d88fc in build/base
    01:56  its global route     Total 672336 195270 29.04% 0 / 0 / 0
    02:19  its detailed route   0 violations
    02:26  its GDS, then the gap limit ECO (two minutes)
    02:28  release 1.2's quad GDS and extraction
    02:47  release 1.1's top GDS, then release 1.2's top GDS
    02:55  both sign-off runs done, then the ECO report and own checks
    02:58  make ends

The ECO on the rebuilt base gave the same DEF and netlist as the trial on
run r32's databases (SHA-256 equal), and ``check-base`` found the base's
quad and top DEF and netlists equal to run r32's.

::

    SIGNOFF PASS dcr_quad: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dcr_top: 31 passed; not applicable: rebuilt, faults, record
    0 of 15 own checks failed; 0 of 2 levels not signed off

The quad's ``frozen`` check counted 8 cells added, 1 removed, 0 resized,
0 moved and 20 nets rerouted, and ``equiv`` proved 104 of 104 outputs,
2,669 of 2,669 registers and 1,192 of 1,192 macro inputs equal to the
netlist synthesized from the new RTL. The top's ``frozen`` check found 0
changes in each of its nine items against release 1.1's DEF, and
``levels`` passed on the new quad GDS.

The slack by register family before and after the ECO, on sign-off's
extraction of each quad (``make eco-report``; worst over the corners),
is listed below. Only the families that the patch reaches moved.

==================  ============  ============  ===========  ===========
family              setup before  setup after   hold before  hold after
==================  ============  ============  ===========  ===========
write_open          +4.700        +1.408        +0.162       +0.274
acq_alive           tied          +1.109        tied         +0.394
alive crossing      +2.255        +2.222        +0.182       +0.182
open crossing       +6.549        +6.484        +0.201       +0.201
gap                 +1.481        +1.481        +0.234       +0.234
list write, other   +2.168        +2.189        +0.047       +0.047
merge               +0.024        +0.024        +0.213       +0.213
status              +0.822        +0.823        +0.091       +0.090
==================  ============  ============  ===========  ===========

Sign-off's figures of both levels equal run r32's: quad setup +0.024 ns,
recovery +0.025 ns and hold +0.008 ns; top setup +0.314 ns and hold
+0.030 ns; flat timing +0.060 ns (func) and +0.754 ns (shift) of setup,
+0.007 ns of hold, 3.490 ns of insertion and 0.640 ns of skew. The
outline check read 52.91% (21,906 cells of 390,167 um2). The quad's
mutant draw caught 28 of 30 and 17 of 20, the top's 27 of 30 and 19 of
20. None of the quad's survivors lies in the changed logic; two of the
draw's mutants did (``~gap_limit`` stuck at 0 in ``alive_next``, and
``write_open``'s next state stuck at 0), and the bench caught both.
``signoff run --release`` then passed at both levels on that build
(quad 31 checks, top 32, ``record`` among them). The release run leaves
extra benches out of the mutant draw, and the top's then caught 26 of 30,
the five survivors of the verification notes.

``make handoff HANDOFF_RUN=r33`` then built the views from that run in
3 minutes 49 seconds (``r33_handoff_manifest.txt``). The slow timing
model matched the top's own timing to 2.6 ps at most, and it differs
from run r32's by at most 0.017 ns in any table value.

.. image:: img/r33_quad_eco.png

The picture shows the 120 x 60 um around ``gap[32]_reg`` in the routed
quad, with the ECO's cells in magenta, flip-flops in orange, buffers in
red and other logic in green; fill is left out, and the buffer beside
``acq_alive_reg`` lies outside it (``make quad-eco-picture``). The whole
quad and top are ``img/r33_quad_final.png`` and ``img/r33_top_final.png``.

Extra DRC rules
===============

``signoff/extra_rules/`` runs sign-off's DRC with the kit's extra rules
(``--only drc``, an ``--out`` of its own). On release 1.2's GDS of run
r33 it ran 862 rules, against the main set's 590, and found 0 markers at
the quad (464 s) and 0 at the top (811 s), where the quad is a black box
that its own run judges. The same configurations on run r32's GDS gave 0
markers at both levels (526 s and 966 s). A trial on the ECO trial's GDS,
streamed from the same DEF as run r33's but not the same file, also
gave 0.

Open and not checked
====================

* A build of release 1.2 from its own sources (``RELEASE_FROM=flow``) was
  not run beyond placement. The changed RTL synthesizes 0.7% larger, since
  ABC maps the whole quad anew (16,526 cells against 16,382, sign-off's
  count), and CI's
  placement of it read 42.13% without buffers, over the floorplan check's
  window of 40.94% plus one point, which predicts about 53.5% when routed.
  CI's floorplan check therefore reads release 1.1's placement, which
  release 1.2 keeps.
* The ECO was judged in sign-off, not in the flow: the flow's own
  extraction is single-corner and typical, and its reading (+0.226 ns)
  is only a guide.
* The margins of release 1.1 stand: 24 ps of quad setup and 60 ps of flat
  setup.
* The directed test meets a stop in the write side's last open cycle only
  in the review's simulation of one quad, and a raster reset only a few
  cycles after the loss (verification notes, section 4).
