=====================================================
r35: routed trial of the new clock trees, both levels
=====================================================

Run r35 is one ``make signoff`` of the clock plan as it stood after trial
T16 of run r34 (commit 07eadde), in the main checkout without recording
figures, to judge the trees on routed databases once before the release.
The quad went through the whole flow and sign-off. The make was stopped
during the top's sign-off step, because edits to the quad's setup for
the next run made it rebuild the quad. The top's base floorplan, its
sign-off run and the flat timing were then run by hand on the trial's
databases, which that step had not touched.

Quad
====

The tree stage, global route and ECO read::

    7_cts_tree: clk_raster registers at slow 1.593 to 2.159 ns, within the tree window 1.48 to 2.18 ns
    7_cts: clock cells 5.734 mW at typical, gated branches at their workload activity
    8_global_route: slow corner, setup WNS 0.191 ns, hold WNS 0.089 ns
    9_eco_before: slow corner, setup WNS -0.091 ns, hold WNS 0.050 ns
    ECO: 233 nets touched
    final: 21955 cells (4771 buffers), 377402.5 um2 of cells on 723658.9 um2 of rows

Sign-off failed ``slack`` and ``clocks``, and ``record``, since the
figures were not recorded::

    fail setup/func/slow_1p08V_125C: -0.017597 ns (at least 0), u_compare.boundary[102]_reg/Q to
         u_window.g_entry[2].flag[3]_reg/D; 2 of 5636 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk_raster: 0.52953 ns (at most 0.5), u_drain.drain_data[5]_reg/CLK
         at 2.382, mean 1.853; 9 of 392 port registers over

Its figures against release 1.2's (run r33) are listed below.

=========================  ==========  ==========
figure                     r33         r35
=========================  ==========  ==========
power_mw                   25.61       20.81
clock_power_mw             10.46       5.69
sequential_power_mw        7.31        7.27
combinational_power_mw     1.84        1.85
macro_power_mw             6.00        6.00
setup, slow (ns)           +0.024      -0.018
hold, fast (ns)            +0.008      +0.011
clock skew (ns)            0.501       0.885
mean clk_raster (ns)       1.908       1.853
clock slew (ps)            117         106
utilization (outline)      52.91%      51.18%
=========================  ==========  ==========

The power target of 21.5 mW is met with 0.7 mW to spare. The spread of
the raster registers grew from the tree stage's 0.57 ns to 0.885 ns after
routing. By branch, sign-off's extraction put most gated branches 0.16 to
0.22 ns earlier than the tree stage had, the ungated registers 0.09 ns
earlier, and the drain's output branch 0.21 ns later. The branches were
aligned with the registers that feed them alone, so the drain's capture,
queue and output branches followed one another late, and the output
registers, which are port registers, stood 0.53 ns after the mean. The
window's flag branches stood 0.5 ns before the compare boundary registers
that feed them, and the alignment could only move a branch earlier, so
the boundary-to-flag paths missed.

The next quad run holds each branch's reference within 0.1 ns of the
ungated registers and gives a branch that starts early delay cells ahead
of its gate (trial T18 of run r34: registers 1.602 to 2.127 ns, 26 delay
cells, 5.86 mW).

Top
===

The top was built with the quad's plan applied to the strip (trial TOP4
of run r34) on this quad's views. Its sign-off passed ``frozen`` and
failed ``clocks`` on slew::

    fail slew/func/typ_1p20V_25C: 382.61 ps (at most 150), u_drain.g_quad[3].u_receive.arrived_data[34]_reg/CLK;
         40 of 2657 pins over

That leaf is the tree builder's, with an x4 buffer and sinks from x =
1,940 to 3,548 um. The strip's 429 ungated registers are sparse, and 18
of its 54 leaves span more than 300 um. Release 1.2 had them too, with
x16 buffers, which is why its clock slew read 142 ps. The top's figures:

=========================  ==========  ==========
figure                     r33         r35
=========================  ==========  ==========
top_power_mw               11.93       9.22
clock_power_mw             6.70        4.04
sequential_power_mw        4.06        4.02
setup, slow (ns)           +0.314      +0.222
hold, fast (ns)            +0.030      +0.009
mean clk_raster (ns)       3.174       3.135
mean clk_acq (ns)          2.539       2.528
mean clk_reg (ns)          0.989       1.049
=========================  ==========  ==========

Flat timing (``make flat-timing``) failed::

    FAIL  setup       func slow: WNS -0.017 ns, TNS -0.108 ns
    PASS  insertion   func slow: 3.811 ns at u_drain.g_quad[2].u_receive.g_entry[0].word[27]_reg/CLK, at most 5.1 ns
    FAIL  skew        func slow: 1.099 ns, earliest 2.712 ns at u_quad3/u_window.g_entry[0].flag[4]_reg/CLK, at most 0.7 ns

The insertion delay moved 0.32 ns from the 3.490 ns that the chip
balances against. The latest register lies in a compact receive branch,
which the tree stage had placed within 0.1 ns of its sources with the
trunk's Metal4 and Metal5 wire values, while its leaves route lower. The
earliest is one of the quad's early flag branches, which the quad's next
run corrects. One routed iteration of the top's new trees was all that
the release could wait for, so release 1.3 keeps release 1.2's strip
trees and the top's power target stays open with this attempt's figures.

Not run
=======

The top's ``levels`` failed on the quad's verdict and was not judged
further. The scan shift, rule check and outline scripts did not run on
this trial. Mutants and coverage ran in the quad's sign-off only.
