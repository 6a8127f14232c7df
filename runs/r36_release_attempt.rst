=============================================================
r36: first release run of the new clock trees, flat skew open
=============================================================

Run r36 is ``make signoff`` from an empty build folder in a fresh clone,
first at commit 8b6c4fb and then, after the top's ECO stopped, at commit
fe36b05 in the same clone, which rebuilt the top from its ECO stage on.
The quad's databases and sign-off come from the first make (3,618 s),
the top's from the second (682 s). It is therefore not the single clean
make that a release needs, and it is recorded as an attempt. Its
databases were lost with the machine that ran it; the figures below are
the ones read from its reports before that, and its layout pictures of
the quad are committed beside this record.

The first make stopped at the top's ECO on RSZ-0074, on the net of the
buffer that carries ``scan_en`` into ``u_quad0``, a path that only the
flow's constraints time at the functional clocks (-0.031 ns there).
Commit fe36b05 lets a second RSZ-0074 stop on one net leave setup as it
stands instead of ending the stage.

Quad
====

Sign-off: SIGNOFF PASS, 30 checks, ``frozen`` 4 of 4 against release
1.1's floorplan.

=========================  ==========  ==========
figure                     r33         r36
=========================  ==========  ==========
power_mw                   25.61       20.94
clock_power_mw             10.46       5.82
sequential_power_mw        7.31        7.27
combinational_power_mw     1.84        1.85
macro_power_mw             6.00        6.00
setup, slow (ns)           +0.024      +0.075
recovery (ns)                          +0.083
hold, worst corner (ns)    +0.008      +0.018
clock skew (ns)            0.501       0.560
port skew (ns)                         0.313
clock slew (ps)            117         101.7
mean clk_raster (ns)       1.908       1.863
cell area (um2)            390,167     378,177
=========================  ==========  ==========

The worst setup path runs from ``u_compare.boundary[102]_reg`` to a
window flag. Mutants read 28 of 30 and 17 of 20, coverage 99.519% of
lines and 98.052% of branches, static drop 0.121%.

Clock cells by ``scripts/clock_power.tcl`` on the routed quad: 318 x16,
214 x8 and 193 x4 buffers and 40 delay cells, 5.917 mW at typical, where
run r33 had 811 x16 and 5 x8 buffers at 10.535 mW by the same script.
The routed register arrivals that the slow view's session wrote beside
the view read 1.189 to 1.761 ns behind the clock pin on ``clk_raster``
(run r33: 1.305 to 1.821 ns) and 0.845 to 1.055 ns on ``clk_acq``.

The extra-rule DRC (``signoff/extra_rules/dcr_quad.toml``, ``--only
drc``) passed 3 of 3 items with no marker. The top's extra-rule DRC was
started and did not finish before the machine was lost.

Top
===

Sign-off: SIGNOFF OPEN, 30 checks passed, one open: the goal
``top_power_mw``, 11.765 mW against at most 9.5 mW, listed in
``signoff/pending``. ``frozen`` passed 4 of 4.

=========================  ==========  ==========
figure                     r33         r36
=========================  ==========  ==========
top_power_mw               11.93       11.77
clock_power_mw             6.70        6.50
sequential_power_mw        4.06        4.06
combinational_power_mw                 1.21
setup, slow (ns)           +0.314      +0.470
hold, worst corner (ns)    +0.030      +0.010
mean clk_raster (ns)       3.174       3.155
mean clk_acq (ns)          2.539       2.493
mean clk_reg (ns)          0.989       0.986
clock skew (ns)                        0.439
port skew (ns)                         0.227
clock slew (ps)            142         122.7
=========================  ==========  ==========

The three mean arrivals lie within 0.05 ns of release 1.2's. The top's
hold reads 0.020 ns worse than release 1.2's.

Flat timing
===========

``make flat-timing`` failed on skew::

    PASS  setup      func slow: +0.076 ns
    PASS  hold       +0.010 ns
    PASS  insertion  3.464 ns at u_output.g_entry[2].word[49]_reg/CLK
    FAIL  skew       0.733 ns, earliest 2.730 ns at u_quad3/u_window.accepted_word_reg/CLK, at most 0.7 ns

The other 13 of the project's own checks passed. The latest register is
the top's own, where release 1.2 had it; the earliest is 0.12 ns earlier
than release 1.2's. At the quad's tree stage (rebuilt for this record
from the same commit, which gives the same tree) that register stands
at 1.599 ns, the earliest of the quad, on ``clkbuf_4_12_0``, an x8
buffer of the tree's fourth level that also drives the next level's
buffers; two registers of ``u_column_queue`` hang on another such net.
The next run gives registers on tree nets a leaf of their own and raises
the tree window's lower bound (specification, section 5.4.2).

Not run
=======

``signoff run --release`` was started at the quad and did not finish
before the machine was lost; it was not started at the top, whose goal
is open. ``make handoff`` did not run.
