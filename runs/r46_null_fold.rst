r46: the null that takes the gap, laid out by the full flow
===========================================================

Run r46 lays out the gap repair's mend for words whose first record is a
null (commit 60f2bd8: a null in record 0 takes the whole gap, as the
repair's tail or as an escape) by a new run of the flow, not by a
functional ECO on run r45's databases. It is one ``make signoff`` in a
fresh clone with an empty build folder, started at commit 60f2bd8 and
resumed five times, each time after a fix of the flow that the stop
showed. The clone was brought to each fix's commit, and the stages that a
fix could not act on were marked up to date with ``make -t``, as given
below. The layout comes from the sources of commit ee19217 (the later
commits change documents only). The make ran from 14:02 to 17:38 with
the stops and fixes, about 3 hours 36 minutes in all.

First attempt: the fold past nulls
==================================

The first mend (commit 8e81555) folded the gap into the first record that
is not a null. Its priority select and 64-bit word mux added 356 cells
(3,180 um2) to the quad's synthesized netlist (16,614 cells against
r45's 16,258), and the quad's spare step stopped on its utilization
estimate::

    Spares: FAIL routed utilization estimate 53.09% above 53.00%

A yosys run of the list write side alone with the flow's ABC script gave
29,056 um2 for r45's RTL, 31,084 um2 for the fold past nulls and 29,027
um2 for a null that takes the gap. The null's share of the fold writes
exactly what a repair word would, needs only record 0, and ends a repair
on a word of four nulls as well, so it replaced the first mend (commit
60f2bd8). With it the quad synthesized to 16,506 cells and the estimate
read 52.87% after the satellites.

The whole quad still synthesized to 248 cells (2,041 um2) more than
r45's, where the module alone shows no growth, since ABC maps the
flattened quad in one piece and any change moves its choices.

Stop at the quad's tree stage
=============================

The tree stage's own window check stopped the quad::

    7_cts_tree: clk_raster registers at slow 1.785 to 2.234 ns (u_status.u_dropped_sync.stage\[19\]_reg to u_drain.g_queue\[0\].word\[49\]_reg), outside the tree window 1.58 to 2.18 ns
    Error: cts.tcl, 60 clk_raster registers outside the tree window

The four drain queue branches stood 0.083 to 0.099 ns after their
reference, inside the alignment's 0.1 ns rule, but that rule takes a
branch's mean against the mean of the registers that feed it, and those
were themselves late: the raster mean read 1.988 ns (r45 1.940 ns), and
the capture branches that feed the queues moved up after the queues had
been aligned. The alignment now also moves a gate while its latest
register lies past the window's upper bound, and aligns the gates in two
passes (commit 954dbbc, specification 5.4.2). On the same scan database
the first pass moved the capture, list read, merge and boundary gates
for the bound, and the second pass moved the four queue gates (three of
them with one to three delay cells) and the gates that the first pass
had shifted::

    7_cts_tree: clk_raster registers at slow 1.728 to 2.154 ns (u_drain.capture_b\[29\]_reg to u_merge.accumulator\[118\]_reg), within the tree window 1.58 to 2.18 ns

The quad now carries 36 alignment delay cells (r45 18), and its clock
cells draw 6.01 mW at the tree stage (r45 5.81 mW).

Stop at the quad's sign-off: one ECO round was not enough
=========================================================

The quad routed without violations, and its timing ECO read +0.147 ns
after repair, but sign-off read::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.057476 ns (at least 0), u_window.g_present[0].flag_select[0]_reg/Q to u_merge.accumulator[290]_reg/D; 13 of 5634 endpoints miss

The path runs through the close decision's ``sg13g2_a221oi_1``
(``_15505_``, net ``close``), 1.52 ns of it at a slew of 1.87 ns. The ECO
had swapped that cell's pins, so the net was routed again and went from
70 to 78 fF (94 fF with its pins), where the ECO had estimated it from
placement. The flow now runs a second ECO round on sign-off's extraction
of the first round's database (``9_eco_second``, commit d6da324). It read
the same -0.057 ns before repair and +0.141 ns after it, touched 18 nets,
and sign-off of the result passed.

Stop at the top's routing stage
===============================

The top stopped at its detailed routing stage with ``DPL-0033``: the
trunk step had moved ``clk_raster_channel`` 14.40 um left, because its
pins lay under other metal, into the centre channel's hard placement
blockage (x 1,719.82 to 1,780.82 um), since the step checked only other
cells. It now treats hard blockages as taken (commit d6da324). No trunk
cell had moved in the quad's stages or in the top's stages before
routing, so the quad's stages up to ``9_eco`` were marked up to date.

Stop at the top's satellite step
================================

With the quad's new views the top's placement changed, and its satellite
step stopped::

    Spares: flop worst 40.32 um (u_registers.held_start_time\[10\]_reg)
    Spares: FAIL 1 listed registers beyond 40.0 um of a spare of each kind: {u_registers.held_start_time\[10\]_reg}

No satellite centre brought the register within the step's aim of 34 um,
so none was built for it. The registers are LOCKED from this step, so a
register left so now takes a satellite that brings it within the bound
itself (commit 81d4b00, specification 7.2). On the same database the
step built one more satellite and put the register at 34.02 um. In the
quad's spare steps every listed register had met the aim, so the change
has nothing to do there, and the quad's stages, views, extraction and
sign-off were marked up to date. The top was built again from its
floorplan.

Stop at the top's ECO extraction
================================

The top then routed without violations, but sign-off's extraction for
its timing ECO stopped::

    fail slow_1p08V_125C: 1 of 10489 loaded nets have no or partial parasitics (unrouted or open?): net4288

The routed wire of ``net4288`` (the input buffer of ``reg_wdata`` to
``u_registers.start_time[7]_reg``) reaches six of its seven pins. The
seventh, ``gate_diode_1634/A``, had been moved by the legalization of
the diode round after detailed routing, and the router does not follow a
moved pin. The quad's antenna stage locks its placed cells in that round
since run r24; the top's route stage now does the same (commit ee19217),
and the top was routed again from its tree database.

Results
=======

The quad signs off. The top fails only its goal on the mean ``clk_acq``
arrival (2.454 ns against at least 2.489 ns), which ``signoff/pending``
lists. Of the own checks, flat timing misses the skew limit (0.882 ns
against 0.7 ns, listed in ``signoff/pending``) and now meets the clock
interface's insertion window (3.517 ns, +0.027 ns from release 1.2's
3.490 ns). The outline check fails on the quad's utilization::

    FAIL  utilization    dcr_quad 53.04 %: 22441 cells of 385036 um2 on 725892 um2 of core less 4 macros and halos, target 52 % within 1 point

That miss is not one that ``signoff/pending`` may hold, so the layout does
not meet every target, and the block is not signed off.

==========================================  ====================  ====================
quad                                        r45                   r46
==========================================  ====================  ====================
sign-off                                    PASS                  PASS
setup, slow                                 +0.030 ns             +0.148 ns
recovery, slow                              +0.270 ns             +0.490 ns
hold, fast                                  +0.020 ns             +0.011 ns
power on the workload, typical              20.79 mW              21.13 mW
static IR drop                              0.131%                0.143%
utilization (outline check)                 52.31%                53.04% (missed)
cells placed, cell area                     21,987, 379,730 um2   22,441, 385,036 um2
synthesized cells                           16,254                16,502
full islands and satellites                 22 and 12             22 and 13
listed registers beyond 40 um               0 of 91               0 of 91
worst cell from a full island               148.26 um             148.17 um
==========================================  ====================  ====================

The quad's worst setup path now runs from ``u_window.count[1]_reg`` to
``u_list_read.commit_word[9]_reg`` (+0.148 ns), and its worst hold path
from ``u_column_queue.column_word[31]_reg`` to the tile SRAM's
``A_DIN[31]`` (+0.011 ns).

The quad's standard-cell area (fill left out) grew by 4,416 um2 against
r45, counted from the two final DEF files by master:

===================  ============  ============  ============
cells                r45 (um2)     r46 (um2)     change
===================  ============  ============  ============
delay cells          6,595.3       8,932.3       +2,336.9
buffers              63,970.3      64,772.3      +802.0
other logic          130,208.6     131,322.6     +1,114.0
flip-flops           171,589.6     171,651.3     +61.7
antenna diodes       838.3         925.3         +87.1
tie cells            1,930.5       1,945.0       +14.5
===================  ============  ============  ============

Most of the growth is in delay cells, 18 more of them the alignment's and
the rest the hold repair's. The second alignment pass clocks the drain
queues, capture branches, merge registers and window entries up to a
tree level earlier, behind delay cells, so more paths into them needed
hold buffers. The logic grew with the synthesis noted above. The
estimate at the spare step (52.87%) did not foresee either, since it
scales the netlist by r43's growth. Bringing the quad back inside the
window needs about 300 um2 less, for example by aligning the branches
that the second pass moves without the delay cells, or by an estimate
that counts the alignment; neither was tried in this run.

==========================================  ====================  ====================
top and flat                                r45                   r46
==========================================  ====================  ====================
sign-off                                    FAIL (goals)          FAIL (goals, open)
setup, slow                                 +0.480 ns             +0.645 ns
hold, fast                                  +0.040 ns             +0.037 ns
top's own power                             9.16 mW               9.23 mW
mean arrival ``clk_raster``                 3.149 ns              3.128 ns
mean arrival ``clk_acq``                    2.478 ns              2.454 ns
mean arrival ``clk_reg``                    1.019 ns              1.034 ns
flat setup, func and shift, slow            +0.030, +0.946 ns     +0.148, +1.359 ns
flat hold, fast                             +0.020 ns             +0.022 ns
flat insertion delay                        3.601 ns              3.517 ns
flat skew                                   0.753 ns              0.882 ns
listed registers beyond 40 um               0 of 272              0 of 272
==========================================  ====================  ====================

The verdicts::

    dcr_quad: SIGNOFF PASS dcr_quad: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    dcr_top: SIGNOFF OPEN dcr_top (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, faults, record
            fail clock_arrival_clk_acq_func_slow_1p08V_125C_ns/min: 2.4537 (at least 2.489)
    2 of 19 own checks failed; 1 of 2 levels not signed off

    FAIL  skew        func slow: 0.882 ns, earliest 2.635 ns at u_capture.cycle_count[8]_reg/CLK, at most 0.7 ns
    PASS  interface   func slow: insertion 3.517 ns, +0.027 ns from release 1.2's 3.490 ns, within 0.05 ns

The flat skew is now set by the top's own registers at both ends: its
earliest, ``u_capture.cycle_count[8]_reg``, stands 0.21 ns before r45's
earliest quad register. The clone has no locked copy of the limits
beside it, so ``lock`` was not applicable there; CI compares it.
``record`` wrote each level's figures to ``runs/signoff.csv``, which is
committed with this record.

Every other own check passed: the rule checks, the pin order, scan shift
through 20 chains (longest 1,245 flip-flops), the close latency (8
cycles), the gap limit tests, the interface against release 1.3's
floorplans and the spacing check on both final databases (quad worst
flip-flop 38.10 um, top 34.02 um).

Function and mutants
====================

The gap limit test fails on the RTL of commit 5f0edab with 19 errors
(DROPPED0 rose from 1,824 to 3,119 in the last 1,300 words of the
nulls-first capture, columns 1030 to 1032 differ, and every quad of the
capture with escapes after nulls) and passes on this RTL (14 captures).
Four changes to the null's share of the fold made by hand each fail it
(1, 13, 6 and 4 errors). The quad's sign-off caught 28 of 30 mutants and
17 of 20 in control logic, the top's 27 of 30 and 20 of 20; coverage
99.5% and 98.4% of lines and branches at the quad, 99.7% and 99.0% at the
top.

.. image:: img/r46_quad_spares.png

.. image:: img/r46_top_spares.png

Hand-off views
==============

``make handoff HANDOFF_RUN=r46`` built the views from the routed top and
its sign-off, and every view check passed
(``runs/r46_handoff_manifest.txt``). ``make model-table HANDOFF_RUN=r46``
wrote the integration notes' model table from them.

Not run
=======

``signoff run --release`` was not run, nor the metal-only ECO rehearsal
on these databases. The quad's utilization miss was not taken up in this
run.
