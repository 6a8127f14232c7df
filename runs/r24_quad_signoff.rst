==============================================
r24: quad to sign-off with drawn clock trunks
==============================================

Run r24 is the quad of commit c856b84 routed with the drawn clock trunks
of run r23, to detailed routing with the scripts of commit bec639b (run
record r23). Its antenna stage then left six nets open, and the run was
taken on from that stage with two fixes (commits 0c3fd24 and 2ade659)
through the ECO, GDS and ``make quad-signoff`` (``signoff run --record``,
10 jobs).

Antenna stage
=============

The antenna round inserted 14 diodes and legalized them, and the
legalizer moved six routed cells by up to 5 um to make room. The detailed
router does not follow a moved pin: it reported no violation, and
sign-off's extraction of the result then failed::

    fail slow_1p08V_125C: 6 of 23180 loaded nets have no or partial parasitics (unrouted or open?):
         _07376_, _07450_, _07501_, u_drain.captured, u_drain.queue_count\[0\] and 1 more

A probe of both databases found the cells of those nets moved (``_13743_``
from 640.80, 264.60 to 643.20, 268.38 um, and five more). The trunk hold
that the previous record suspected was not involved. The antenna stage now
locks every routed cell around the legalization, as the ECO stage already
did, so that only the diodes move. Taken again from the routed database::

    [INFO ANT-0002] Found 10 net violations.
    [INFO GRT-0015] Inserted 14 diodes.
    Antenna: 0 nets over the rule after 1 of 2 repair rounds
    PASS  parasitics   3 of 3 items passed

ECO
===

The ECO's setup repair stopped twice on one net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6593/X' and net 'net6593'
        at grid (478800, 1306800): found route to 1 pins, expected 3

The net has three pins within 10 um. Setting it and its four cells
dont_touch did not stop the failure, since the resizer rebuilds the net's
tree after sizing anything around it. The ECO now removes such a net's
wires, marks it for the global router, routes it globally again and
repeats the repair once; the detailed router then routes it with the
other touched nets::

    9_eco_before: slow corner, setup WNS -0.585 ns, hold WNS 0.020 ns
    [INFO RSZ-0032] Inserted 8 hold buffers.
    ECO: setup repair stopped on net6593, which is routed again
    [INFO RSZ-0051] Resized 18 instances: 18 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 46 instances.
    ECO: 424 nets touched

The flow's final report reads setup -0.033 ns at slow from the platform's
nominal extraction, against sign-off's -0.369 ns. Sign-off scales
capacitance by 1.12 at the slow corner.

Sign-off
========

::

    SIGNOFF FAIL dcr_quad (not signed off): 27 passed; failed: electrical; open: slack
    fail pending/*: nothing fails under the pending row dcr_quad:electrical: remove the row
    fail setup/func/slow_1p08V_125C: -0.36945 ns (at least 0), u_decoder.base_time[2]_reg/Q to
         u_window.g_entry[4].flag[4]_reg/D; 100 of 5392 endpoints miss, by 11.77 ns in all
    pass recovery/func/slow_1p08V_125C: 0.008178 ns, rst_raster_n to u_compare.width[1]_reg/RESET_B
    pass hold/func/fast_1p32V_m40C: 0.009773 ns, u_drain.capture_a[40]_reg/Q to u_column_queue.column_word[41]_reg/SCD
    pass capacitance/func/slow_1p08V_125C: 0 pins over; worst u_bank1.u_sram/B_DOUT[26] 59.48 fF (at most 64)
    pass drop/VSS: 0.17883 % (at most 2)

The electrical check passes, so its pending row is removed. DRC, LVS,
antenna, gate-level simulation and mutants pass. The rule check and the
quad's scan shift ran on the final database::

    PASS  clock_trunk           0  wire segments below Metal4 on 2 trunk nets from clk_acq, clk_raster
    PASS  padding               0  neighbours within one site of the 4678 cells with 5 or more signal pins
    PASS  reserved_tracks       0  of 10613 Metal5 shapes within 0.31 um of a track every 1.68 um
    scan_shift.sh: PASS, 4 chains, longest 744 flip-flops

The following table compares the run with run r22.

=================================  ============  ============
figure                             r22           r24
=================================  ============  ============
setup at slow, sign-off            -0.377 ns     -0.369 ns
endpoints missing setup            88            100
recovery at slow                   -0.039 ns     +0.008 ns
hold, worst corner                 +0.012 ns     +0.010 ns
SRAM output load at slow           65.3 fF       59.5 fF
trunk segments below Metal4        6 (r16)       0
detailed routing                   38 min        55 min
cell area                          394,220 um2   394,273 um2
routed utilization                 54.48 %       54.48 %
=================================  ============  ============

Setup
=====

The misses group by endpoint as follows (a probe on sign-off's database
and slow-corner parasitics, worst slack of each group): window flags
-0.369 ns (44), the column queue's ``tiles_begun`` -0.284 ns, merge
accumulators -0.225 ns (32), window entries -0.134 ns, counters and
column words above -0.11 ns. In r22 the worst loop path left the window
flags, ran through the close gate, which the placer had put in strip B
beside the column queue's registers (361, 291 um), and came back through
the side region, 1.6 ns of its 8 ns. The flags' path from the decoder's
base runs through the 33-bit lead and its carry chain across 400 um of
strip A. Both remain in r24.

Layout
======

.. image:: img/r24_quad_final.png

Not checked
===========

The run was not a whole ``make signoff``: the top and the project's
flat timing and close-latency checks did not run on it here. The trunk
cells' placement and the rule check ran on this one database only.
