r39: release 1.3
================

Run r39 is the release run of release 1.3: commit ed7b8c6, one ``make
signoff`` in a fresh clone with an empty build folder, then ``signoff run
--release`` at both levels, ``make handoff HANDOFF_RUN=r39``, ``make
handoff-defects``, ``make clock-power``, the pictures, and sign-off's DRC
with the kit's extra rules on both levels' GDS, each with an ``--out`` of
its own.

``make signoff`` took 1 h 41 min 57 s (6,117 s). Trial runs of record r38
and the extra-rule DRC shared the machine for part of it; the clean make
of the commit before took 72 min 9 s. It printed::

    dcr_quad: SIGNOFF PASS dcr_quad: 30 passed; not applicable: rebuilt, levels, faults, record
    dcr_top: SIGNOFF PASS dcr_top: 31 passed; not applicable: rebuilt, faults, record
    0 of 14 own checks failed; 0 of 2 levels not signed off

``frozen`` passed 4 of 4 items at each level (ports, pins, pin order and
outline against release 1.1's floorplans, built in ``build/base``).
``signoff run --release``: ``dcr_quad`` SIGNOFF PASS, 31 checks (585 s,
``--out build/signoff/dcr_quad.release``, so that the top's ``levels``
read the make's own quad run); ``dcr_top`` SIGNOFF PASS, 32 checks (528
s). The release run's top mutant draw caught 26 of 30 and 19 of 20 (the
make's: 27 and 19), as in release 1.2. ``make handoff`` passed every view
check (339 s; ``runs/r39_handoff_manifest.txt``, whose "uncommitted
changes" are ``runs/signoff.csv`` as the run's ``--record`` wrote it,
committed since); ``make handoff-defects`` passed.

The tree stage of both levels gave the figures of the routed trials
exactly: quad 5.872 mW of clock cells (run r37), top 3.854 mW, no raster
balance cell, 22 upper buffers to x4 (run r38, trial 2), and sign-off's
figures of the top equal those of r38's routed trial 2.

=============================  ==========  ==========  ==========  ==========
figure                         quad r33    quad r39    top r33     top r39
=============================  ==========  ==========  ==========  ==========
own power (mW)                 25.61       20.96       11.93       9.39
clock power (mW)               10.46       5.83        6.70        4.17
sequential power (mW)          7.31        7.27        4.06        4.03
combinational power (mW)       1.84        1.86        1.18        1.19
setup, slow (ns)               +0.024      +0.120      +0.314      +0.361
recovery, slow (ns)            +0.025      +0.198
hold, worst corner (ns)        +0.008      +0.027      +0.030      +0.032
clock skew, sign-off (ns)      0.501       0.508       0.416       0.539
clock slew (ps)                117         105.7       142         106.8
IR drop (%)                    0.151       0.124       0.091       0.089
mean clk_raster (ns)                                   3.174       3.164
mean clk_acq (ns)                                      2.539       2.582
mean clk_reg (ns)                                      0.989       1.014
=============================  ==========  ==========  ==========  ==========

Own checks: rule checks, outline (quad utilization 51.30%, 22,014 cells
of 378,326 um2; channels 30.24 um; die 2:1), pin order, scan shift (4 and
20 chains, 2,669 and 13,333 scan flip-flops), close latency, gap limit
and its failure on release 1.1's RTL, each with its bad-input test, all
passed. Flat timing::

    PASS  setup       func slow: WNS 0.121 ns, TNS 0.000 ns
    PASS  insertion   func slow: 3.537 ns at u_drain.g_quad[1].u_receive.g_entry[3].word[16]_reg/CLK, at most 5.1 ns
    PASS  skew        func slow: 0.686 ns, earliest 2.851 ns at u_quad3/u_window.g_entry[4].entry[8]_reg/CLK, at most 0.7 ns
    PASS  hold        func fast: WNS 0.027 ns, TNS 0.000 ns
    PASS  setup       shift slow: WNS 1.222 ns, TNS 0.000 ns
    PASS  hold        shift fast: WNS 0.027 ns, TNS 0.000 ns

Extra-rule DRC (``signoff/extra_rules/``, ``--only drc``): 862 rules, 0
markers on the quad's GDS (605 s) and 0 on the top's (1,041 s, the quad
a black box judged by its own run). The same configuration had given 0 on
the quad of the commit before, whose DEF is equal to r39's.

Timing models: ``scripts/compare_liberty.py`` compared r39's models with
those built by ``make handoff`` from the clean make of commit bf32145
(release 1.2's trees by the same flow; run r33's models were not
rebuilt). All 2,641 tables are in both; the largest differences at slow
are 0.61 ns (``reg_addr`` setup), 0.53 ns (``reg_wdata`` setup), 0.43 ns
(``col_data`` and ``scan_out`` clock to output, register-port holds),
0.40 ns (``reg_rdata``), 0.32 ns (``rst_reg_n``), at most 0.21 ns
elsewhere. Their cause was not traced; the ports meet their SDC budgets
in both runs.

Thin margins, listed: flat insertion 0.047 ns past release 1.2's 3.490 ns
(0.05 ns allowed), flat skew 0.014 ns under 0.7 ns, the acquisition mean
0.043 ns past 2.539 ns (0.05 ns allowed).

![dcr_top routed, run r39](img/r39_top_final.png)

![the top's clock cells by size, run r39: x4 cyan, x8 yellow, x16 red, gates magenta, delay cells white](img/r39_top_clock.png)
