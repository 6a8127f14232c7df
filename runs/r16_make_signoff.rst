==================================================
r16: ECO at both levels, second whole make signoff
==================================================

This ``make signoff`` (commit 2ccd1fe) starts from r13's routed quad. The
ECO stage now reads sign-off's typical parasitics as well, repairs hold
with 0.01 ns of margin, and sets a net aside when the resizer stops with
RSZ-0074; the top gets an ECO stage of its own (capacitance repair with
the route stage's 20% margin, hold and setup by sizing, one antenna
round). The quad's ECO changed, so its views changed and the top ran
again from its floorplan.

Quad
====

::

    9_eco_before: slow corner, setup WNS -0.801 ns, hold WNS 0.020 ns
    9_eco_before: fast corner, setup WNS 2.970 ns, hold WNS -0.050 ns
    [INFO RSZ-0032] Inserted 10 hold buffers.            (r13: 52)
    [INFO RSZ-0051] Resized 121 instances: 121 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 149 instances.
    ECO: 1269 nets touched
    Antenna: 107 nets over the rule after 0 of 0 repair rounds
    final: 22203 cells (4113 buffers), 378193.5 um2 of cells on 723658.9 um2 of rows, utilization 52.26 %

Sign-off (``build/signoff/dcr_quad``, 4 cores)::

    SIGNOFF OPEN dcr_quad (not signed off): 27 passed; open: antenna, slack
    fail setup/func/slow_1p08V_125C: -0.53969 ns, u_list_read.fetched_swap_reg/Q to
         u_window.g_entry[5].flag[1]_reg/D; 72 of 5267 endpoints miss, by 19.62 ns in all
    fail hold/func/slow_1p08V_125C: -0.003046 ns, rec_data[8] to u_list_write.word_data[8]_reg/D
    fail hold/func/typ_1p20V_25C: -0.01591 ns, rec_data[8] to u_list_write.word_data[8]_reg/D; 12 endpoints
    fail hold/func/fast_1p32V_m40C: -0.006429 ns, rec_data[8] to u_list_write.word_data[8]_reg/D

Setup gained 0.013 ns on r13 and the ECO needed 42 fewer hold buffers, but
the hold misses at the record inputs remain and one more corner shows
them. The cause is the constraint, not the parasitics: the flow's SDC
takes the record inputs' external delay from the clock pin of
u_list_write.bank_data[0]_reg (0.797 ns at the typical corner), while
sign-off's port budget takes the mean arrival at the port's registers
(0.718 ns). The ECO read +0.062 ns of hold on rec_data[8] where sign-off
reads -0.016 ns.

.. image:: img/r16_quad_final.png

Top
===

The top ran from its floorplan on the quad's new views::

    8_global_route: slow corner, setup WNS 0.028 ns, hold WNS 0.141 ns      (r13: 0.153 ns)
    Quad diodes: 1018, 458 beside drivers of quad inputs and 560 beside gates on quad outputs
    [INFO DRT-0199]   Number of violations = 0.        (main routing, 19 passes)
    [INFO ANT-0002] Found 11 net violations.
    [INFO GRT-0015] Inserted 36 diodes.

The first antenna round's third pass held the router in a single worker
for about 20 minutes, and its fourth pass had just started with 59
violations left when the run was stopped at 12:08, so that the session's
results could be landed in time. The top's ECO stage, its sign-off and
the own checks were not reached in this run. The top's verdict therefore
remains run r14's (r13's layout, without a top ECO).

The top's ECO had been tried once on r13's routed top, outside make and
with the same level script: capacitance repair inserted 13 buffers on 16
nets, setup needed one pin swap, and the reroute of 714 touched nets took
27 minutes to a clean route with 3 nets over the antenna ratio. That
trial was not judged by sign-off.

Sign-off figures recorded by this run are the quad's only
(``runs/signoff.csv``); the top's rows are r13's.
