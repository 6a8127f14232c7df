=================================================================
r11: quad with reset trees, split clock roots and repair margins
=================================================================

Run r10 missed top setup by 0.670 ns on the raster reset into the quads,
whose own reset nets the resizer had strung into chains of sg13g2_buf_1
(7.0 ns in run r09). Sign-off of r09 also found two gated clock roots at
a fanout of 16, an SRAM output over 64 fF and an SRAM input's slew. This
run takes the frozen RTL through the quad flow again with these changes:

* the quad's reset budget is 4.0 ns (``set_max_delay`` from the reset
  pins), no longer 8.0 ns;
* placement removes the buffers in each reset pin's fanout and builds a
  tree by location (recursive bisection, fanout 8; sg13g2_buf_4 at the
  registers, then sg13g2_buf_8 and sg13g2_buf_16);
* after the clock tree, every gated root above fanout 8 is split under
  new sg13g2_buf_16 by location;
* setup repair at the tree stage aims 0.5 ns past zero;
* capacitance and slew are repaired again on the global routes, and the
  changed nets routed again;
* detailed routing runs on 12 threads.

Stages
======

::

    Cells: 16572 from synthesis, 16469 without buffers
    Reset tree rst_raster_n: 399 buffers removed, 310 placed
    Reset tree rst_acq_n: 50 buffers removed, 45 placed
    5_place: 19197 cells (2732 buffers), 321277.6 um2 of cells on 723658.9 um2 of rows, utilization 44.40 %
    5_place: setup WNS -0.194 ns, TNS -2.439 ns
    6_scan: setup WNS -0.646 ns, TNS -80.149 ns
    Clock net clknet_0_u_merge.g_register\[4\].column_clk split under 2 sg13g2_buf_16
    Clock net clknet_0_u_merge.g_register\[2\].column_clk split under 2 sg13g2_buf_16
    Clock net clknet_0_u_drain.output_clk split under 2 sg13g2_buf_16
    Clock net clknet_0_u_list_write.input_clk split under 2 sg13g2_buf_16
    7_cts: clk_raster at slow, insertion 1.609 to 2.212 ns, skew 0.603 ns
    7_cts: clk_acq at slow, insertion 1.152 to 1.414 ns, skew 0.262 ns
    7_cts: 22051 cells (4110 buffers), 376756.5 um2 of cells on 723658.9 um2 of rows, utilization 52.06 %
    7_cts: slow corner, setup WNS 0.062 ns, hold WNS 0.091 ns
    7_cts: fast corner, setup WNS 2.502 ns, hold WNS 0.050 ns
    Total           672336        195483           29.08%             0 /  0 /  0
    8_global_route: slow corner, setup WNS -0.748 ns, hold WNS 0.065 ns
    8_global_route: fast corner, setup WNS 2.892 ns, hold WNS -0.010 ns

The placed reset trees were first tried on the placed database of run
r09: the latest RESET_B of the raster reset arrived 2.08 ns after the pin
once repaired, against 6.04 ns through the resizer's chain. At global
route of this run the reset paths have at least 1.62 ns of slack against
the 4.0 ns bound.

The four split roots added a buffer level to their branches, and the
quad's raster skew at the tree stage rose from 0.512 ns (r09) to 0.603 ns.
Removing the root buffer above the new buffers was tried as well: the
clock gate then drove them itself, and the latest raster register came
0.17 ns later (insertion up to 2.384 ns), so the root stays.

Experiments at global route
===========================

Each was run from synthesis to global route beside the main run, with
everything else equal.

::

    setup margin at the tree stage   tree stage          global route
    0.0 ns                           WNS -0.091 ns       WNS -0.936 ns, TNS -87.8 ns
    0.5 ns (this run)                WNS +0.062 ns       WNS -0.748 ns, TNS -34.8 ns

ABC's delay mapper (``map`` with the slow Liberty, then buffering and
sizing by ``stime``, ``buffer``, ``upsize`` and ``dnsize``) in place of the
project's ``&nf`` script gave 19,016 cells without buffers (16,469) and
305,609 um2 (296,638, +3%), so the outline rule would have made the quad
26.46 um taller. At global route: WNS -0.630 ns, TNS -25.0 ns, but hold
-0.067 ns at the slow corner. The gain did not justify a new outline after
freeze, and it was not taken.

Setup repair on the global routes (``repair_timing`` between
``global_route -start_incremental`` and ``-end_incremental``) stopped
with GRT-0228 after the sizing pass, on a copy of the 0.0 ns database.

The worst paths at global route are the quad's CONSUMED counter (a 32-bit
ripple of nand and nor gates that ABC made from the increment, with a hold
buffer of 0.65 ns at its first bit) and the window flags from the fetched
record pair, as in r09.

Detailed routing
================

Detailed routing on 12 threads came down from 14,194 violations after the
first pass to 53 after the tenth and 5 shorts (one on Metal2, two on
Metal3, two on Metal4) by the 27th. From then on a pass took 8 to 15
minutes, mostly in one worker on one core, and the count fell to 2, then 1,
and reached 0 in the 46th pass, after 187 minutes. A second run of the same
database on 8 threads, with a report every four passes, gave the same
14,194 violations after its first pass and was stopped. The detailed
router prints no place for its violations before it ends, so the stubborn
spot is not known.

Antenna checking then found 108 nets, and the first repair round (122
diodes) was still in its detailed routing, again held by one worker, when
this record was written.

.. image:: img/r11_quad_place.png
   :width: 300

Sign-off before antenna repair
==============================

To judge the rest of the run, the database saved before antenna repair
went through the finish stage (fill, extraction, reports) and GDS in a
folder of its own, and sign-off ran on it with an uncommitted copy of the
quad's configuration whose files point there. The flow's own extraction gave:

::

    final: 22193 cells (4113 buffers), 377565.8 um2 of cells on 723658.9 um2 of rows, utilization 52.17 %
    final: slow corner, setup WNS -0.334 ns, hold WNS -0.023 ns
    final: fast corner, setup WNS 2.910 ns, hold WNS -0.038 ns
    final: clk_raster at slow, insertion 1.526 to 2.184 ns, skew 0.658 ns
    final: clk_acq at slow, insertion 1.037 to 1.412 ns, skew 0.375 ns

Sign-off passed 27 checks, electrical, gate simulation (24 of 24, with the
new power-on sequence), DRC (main rules, 9 minutes), LVS, routing and
mutants among them, and failed three:

::

    fail setup/func/slow_1p08V_125C: -0.80121 ns (at least 0), u_control.flush_target_in[0]_reg/Q to u_window.g_entry[4].flag[3]_reg/D; 306 of 5267 endpoints miss, by 86.9 ns in all
    fail hold/func/fast_1p32V_m40C: -0.049925 ns (at least 0), u_list_write.bank_data[32]_reg/Q to u_bank1.u_sram/A_DIN[0]; 11 of 5206 endpoints miss, by 0.15 ns in all
    fail hold/func/typ_1p20V_25C: -0.027058 ns (at least 0), u_list_write.bank_data[32]_reg/Q to u_bank1.u_sram/A_DIN[0]; 13 of 5206 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.002622 ns (at least 0), rec_data[8] to u_list_write.word_data[8]_reg/D; 2 of 5206 endpoints miss
    fail nets: 108 nets break an antenna rule (the database is from before antenna repair)
    error run: runs/signoff.csv has no row for this configuration

Figures: power 27.75 mW, IR drop 0.19% (2.26 mV), clock skew 0.514 ns,
wire length 1.450 m. Against run r09 before its ECO, setup improved from
-1.095 to -0.801 ns and the electrical limits are met. The hold misses lie
at an SRAM's data inputs, whose clock pins sit on leaf nets of the
register tree, and want the ECO stage's hold repair.

The project's rule check on this database: padding and reserved tracks
clean; 6 clock trunk segments below Metal4 on ``clk_raster`` and
``clk_acq`` (0.7 to 6.0 um, at the pins of the trunk's first cells), as in
r09.

ECO on the database before antenna repair
=========================================

The ECO stage then ran on the same database with sign-off's parasitics of
it. Its setup repair with every move stopped with RSZ-0074 (a tree from
the global routes found 1 of 6 pins of net ``_11992_``), so it ran again
with sizing and pin swaps only (an uncommitted copy of the quad's ECO
script without buffering). It put in 52 hold buffers, upsized 121 cells
and swapped 149 pins, and its own view of setup went from -0.801 to
+0.004 ns. Detailed routing of the 1,389 touched nets ended with no
violation. Its antenna round (108 nets, 122 diodes) then stopped with
DRT-0352 (input route guides are congested), so the database from before
that round went through the finish stage, GDS and sign-off again:

::

    final: 22245 cells (4113 buffers), 378879.4 um2 of cells on 723658.9 um2 of rows, utilization 52.36 %
    final: slow corner, setup WNS -0.205 ns, hold WNS 0.067 ns
    final: fast corner, setup WNS 2.903 ns, hold WNS -0.005 ns

    fail setup/func/slow_1p08V_125C: -0.55302 ns (at least 0), u_list_read.fetched_swap_reg/Q to u_window.g_entry[5].flag[1]_reg/D; 72 of 5267 endpoints miss, by 20.48 ns in all
    fail hold/func/typ_1p20V_25C: -0.013146 ns (at least 0), rec_data[8] to u_list_write.word_data[8]_reg/D; 8 of 5206 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.006256 ns (at least 0), rec_data[8] to u_list_write.word_data[8]_reg/D; 5 of 5206 endpoints miss

Again 27 checks pass, DRC and LVS among them, and slack, antenna (the
database is from before antenna repair) and the record fail. Power
27.78 mW, IR drop 0.19%, clock skew 0.517 ns. The SRAM inputs' hold misses
are gone; what remains is the record input's own budget. The sizing that
closed 0.25 ns here was not reached in the flow, whose setup repair at the
tree stage covers only a tenth of the failing endpoints.

Scan shift
==========

``scripts/scan_shift.sh`` on the routed netlist of this run before its
ECO shifts through all four chains (723, 723, 722 and 316 flip-flops; 2,484
scan flip-flops, none off a chain), every bit out as sent.
