===============
luzern-dcr runs
===============

Every run that decided something has a record in this folder. The table
below lists them. Timing is at the slow corner (1.08 V, 125 C) with 5%
derate and 0.25 ns setup uncertainty. Before the clock tree, clocks are
ideal. From run r09 on, slack is sign-off's, at maximum RC, on the
database of the stage reached (after the ECO where the stage names it),
and DRC is the kit's deck in sign-off. Cells and area count the
standard cells of the stage reached, buffers included, without the SRAMs.
A dash means that the stage of the run does not give the figure. Runs
r17, r18 and r20 did not reach sign-off, and their rows give the flow's
own figures at global route, with hold at the slow corner.

===  =====  ====================  =========  ========  ======  ========  ===  ==========  ===========  ==============================
run  level  stage reached         WNS (ns)   TNS (ns)  hold    overflow  DRC  cells       area (um2)   record
===  =====  ====================  =========  ========  ======  ========  ===  ==========  ===========  ==============================
r01  both   synthesis             -          -         -       -         -    see record  see record   ``r01_first_synthesis.rst``
r02  quad   detailed placement    -2.848     -66.79    -0.73   -         -    17,647      297,533      ``r02_quad_placement.rst``
r03  top    detailed placement    -1.261     -4.033    -       -         -    6,094       211,655      ``r03_top_placement.rst``
r04  quad   detailed placement    -0.040     -0.224    -       -         -    18,749      312,336      ``r04_quad_timing.rst``
r05  top    detailed placement    +0.559     0.000     -       -         -    6,107       211,575      ``r05_top_placement.rst``
r06  quad   detailed placement    -0.094     -0.395    -       -         -    19,520      321,301      ``r06_quad_review_fixes.rst``
r06  top    detailed placement    +0.191     0.000     -       -         -    6,128       211,748      ``r06_quad_review_fixes.rst``
r07  quad   detailed routing,     -3.457     -114.0    +0.050  454       983  20,298      -            ``r07_quad_backend_trial.rst``
            stopped
r08  quad   detailed routing,     -1.038     -166.8    -0.040  0         0    22,041      370,980      ``r08_quad_routing.rst``
            antenna repair
            stopped
r09  quad   GDS and ECO           -1.095     -66.09    -0.011  0         0    22,525      377,651      ``r09_quad_routed.rst``
r10  top    GDS                   -0.670     -2.285    +0.045  0         -    10,295      274,591      ``r10_top_routed.rst``
r11  quad   GDS before antenna    -0.801     -86.9     -0.050  0         0    22,193      377,566      ``r11_quad_reset_tree.rst``
            repair
r11  quad   ECO before antenna    -0.553     -20.48    -0.013  0         0    22,245      378,879      ``r11_quad_reset_tree.rst``
            repair
r12  top    detailed routing      -          -         -       0         -    9,274       269,242      ``r12_top_trial.rst``
            (trial on r09 views)
r13  quad   GDS after ECO,        -0.553     -20.48    -0.013  0         0    22,245      378,879      ``r13_make_signoff.rst``
            make signoff
r13  top    GDS, make signoff     -0.051     -0.051    +0.025  0         0    10,304      273,630      ``r13_make_signoff.rst``
r14  both   sign-off of r13       as r13     as r13    as r13  0         0    as r13      as r13       ``r13_make_signoff.rst``
r15  quad   global route trials   -0.668 to  see       -       0 to 144  -    -           up to +6.1%  ``r15_quad_long_nets.rst``
                                  -0.939     record
r16  quad   GDS after ECO,        -0.540     -19.62    -0.016  0         0    22,203      378,194      ``r16_make_signoff.rst``
            make signoff
r16  top    detailed routing,     -          -         -       0         -    -           -            ``r16_make_signoff.rst``
            stopped
r17  quad   global route          -1.507     -75.85    -0.151  0         -    23,075      -            ``r20_quad_window_path.rst``
r18  quad   global route          -1.008     -30.01    -0.027  0         -    23,710      -            ``r20_quad_window_path.rst``
r19  top    hand-off views of     -          -         -       -         -    -           -            ``r19_handoff_views.rst``
            r13's layout
r20  quad   global route,         -0.815     -51.23    +0.038  0         -    -           -            ``r20_quad_window_path.rst``
            detailed routing
r21  quad   global route,         -0.772     -33.48    +0.007  0         -    23,676      -            ``r20_quad_window_path.rst``
            detailed routing
r22  quad   GDS after ECO,        -0.377     -10.68    +0.012  0         0    -           394,220      ``r22_quad_signoff.rst``
            make quad-signoff
r23  both   trunk trials,         -          -         -       0         -    -           -            ``r23_clock_trunks.rst``
            global and detailed
            route
r24  quad   GDS after ECO,        -0.369     -11.77    +0.010  0         0    23,118      394,273      ``r24_quad_signoff.rst``
            make quad-signoff
            (trunks drawn)
r25  top    GDS after ECO,        +0.218     0.000     +0.015  0         0    11,460      281,628      ``r25_top_signoff.rst``
            make top-signoff
            (r24's quad views)
r26  quad   global route trials   -0.410 to  see       -       0 to 863  -    -           -            ``r26_quad_close_path.rst``
                                  -1.715     record
r27  top    GDS after ECO,        +0.242     0.000     +0.019  0         0    11,453      281,521      ``r27_top_signoff.rst``
            signoff run
            (r24's quad views)
r28  quad   make signoff from an  -0.369     -11.77    +0.010  0         0    23,118      394,273      ``r28_release_run.rst``
            empty build folder
r28  top    same make signoff     +0.242     0.000     +0.019  0         0    11,453      281,521      ``r28_release_run.rst``
r29  quad   setup trials on r28,  -0.355 to  see       -       0         -    -           -            ``r29_quad_setup_trials.rst``
            two through sign-off  -0.484     record
r30  quad   GDS after ECO,        +0.094     0.000     +0.020  0         0    20,908      373,365      ``r30_raster_pipeline.rst``
            make signoff
            (LOOKAHEAD 4)
r31  quad   make signoff,         -1.060     see       +0.007  0         0    21,899      390,087      ``r31_release_attempts.rst``
            second attempt        recovery   record
r31  top    same make signoff     -0.064     see       +0.018  0         0    -           281,180      ``r31_release_attempts.rst``
                                  recovery   record
r32  quad   make signoff from an  +0.024     0.000     +0.008  0         0    21,899      390,081      ``r32_release_run.rst``
            empty build folder,
            release 1.1
r32  top    same make signoff     +0.314     0.000     +0.030  0         0    11,392      282,083      ``r32_release_run.rst``
r33  quad   gap limit ECO on      +0.024     0.000     +0.008  0         0    21,906      390,167      ``r33_gap_limit_eco.rst``
            r32's quad, make
            signoff from an
            empty build folder,
            release 1.2
r33  top    same make signoff     +0.314     0.000     +0.030  0         0    11,392      282,083      ``r33_gap_limit_eco.rst``
            (r32's top)
r34  quad   tree stage, trials    +0.340     0.000     +0.049  -         -    21,717      375,343      ``r34_clock_tree_trials.rst``
            T1 to T19 (T16 row)
r34  top    tree stage, trials    +0.118     0.000     +0.051  -         -    8,893       246,067      ``r34_clock_tree_trials.rst``
            TOP0 to TOP7 (TOP4)
r35  quad   routed trial of the   -0.018     -0.028    +0.011  0         0    21,955      377,403      ``r35_clock_tree_trial.rst``
            new trees, sign-off
r35  top    routed trial, sign-   +0.222     0.000     +0.009  0         0    -           260,980      ``r35_clock_tree_trial.rst``
            off by hand
r36  quad   make signoff, first   +0.075     0.000     +0.018  0         0    not kept    378,177      ``r36_release_attempt.rst``
            release attempt
r36  top    same run, flat skew   +0.470     0.000     +0.010  0         0    not kept    281,802      ``r36_release_attempt.rst``
            0.733 ns
r37  quad   routed trial of the   +0.120     0.000     +0.027  0         -    22,014      378,326      ``r37_quad_fix_top_trials.rst``
            leaf fix, sign-off
            timing and power
r37  top    tree stage, trials    -          -         -       -         -    -           -            ``r37_quad_fix_top_trials.rst``
            T0 to T3
r37  both   flat timing on the    +0.121     0.000     +0.027  0         -    -           -            ``r37_quad_fix_top_trials.rst``
            routed trial, skew
            0.638 ns
r38  both   clean make of         +0.247     0.000     +0.040  0         0    11,410      282,635      ``r38_top_power_attempt3.rst``
            bf32145, top OPEN
            on power 11.97 mW
r38  top    routed trial 2 of     +0.361     0.000     +0.032  0         -    -           -            ``r38_top_power_attempt3.rst``
            sized trees, 9.39
            mW, flat skew 0.686
r39  quad   release 1.3, make     +0.120     0.000     +0.027  0         0    22,014      378,326      ``r39_release_run.rst``
            signoff, --release
r39  top    same make signoff,    +0.361     0.000     +0.032  0         0    11,489      261,555      ``r39_release_run.rst``
            --release, handoff
r40  both   clean make of         +0.120     0.000     +0.027  0         0    22,014      378,326      ``r40_release_1_3_rebuilt.rst``
            67fc28d, equals r39,
            quad (top +0.361)
r41  quad   spare stage, second   +0.360     -         +0.023  -         -    22,713      388,352      ``r41_spare_trials.rst``
            attempt, 4 shorts,
            flow's own slack
r41  top    spare stage, second   +0.142     -         +0.007  -         0    12,466      275,341      ``r41_spare_trials.rst``
            attempt, closed,
            flow's own slack
r42  quad   release 1.4, spare    +0.130     0.000     +0.028  0         0    22,424      384,303      ``r42_release_1_4.rst``
            cells, make signoff,
            metal-only rehearsal
r42  top    same make signoff,    +0.306     0.000     +0.031  0         0    12,515      276,023      ``r42_release_1_4.rst``
            setup under floor
r43  quad   release 1.4 again,    +0.130     0.000     +0.028  0         0    22,424      384,303      ``r43_release_1_4.rst``
            timing guard fixed,
            equals r42
r43  top    same make signoff,    +0.357     0.000     +0.032  0         0    12,447      275,148      ``r43_release_1_4.rst``
            fourth spare round
r44  quad   routed trial of 1.5,  -0.016     -         +0.017  0         0    -           385,140      ``r44_release_1_5_trial.rst``
            spares with the
            design, sign-off
            FAIL (recovery);
            raster setup +0.037
r44  top    same make, sign-off   +0.546     0.000     +0.034  0         0    -           277,680      ``r44_release_1_5_trial.rst``
            FAIL (goals, one pin
            capacitance); flat
            skew 0.872 ns
r45  quad   function repairs by   +0.030     0.000     +0.020  0         0    21,987      379,730      ``r45_function_repairs.rst``
            the full flow,
            sign-off PASS
r45  top    same make, sign-off   +0.480     0.000     +0.040  0         0    12,559      274,515      ``r45_function_repairs.rst``
            FAIL (goals: clk_acq
            mean 2.478 ns); flat
            skew 0.753 ns
r46  quad   null fold by the      +0.148     0.000     +0.011  0         0    22,441      385,036      ``r46_null_fold.rst``
            full flow, five
            resumes, sign-off
            PASS; utilization
            53.04% (missed)
r46  top    same make, sign-off   +0.645     0.000     +0.037  0         0    12,908      280,323      ``r46_null_fold.rst``
            open (goals: clk_acq
            mean 2.454 ns); flat
            skew 0.882 ns
r47  quad   r46's folder, area    +0.131     0.000     +0.018  0         0    22,471      380,454      ``r47_area_recovery.rst``
            recovery in both ECO
            rounds, sign-off
            PASS, utilization
            52.41%
r47  top    same make, sign-off   +0.334     0.000     +0.040  0         0    12,583      273,853      ``r47_area_recovery.rst``
            PASS; flat skew
            0.567 ns, every own
            check passes
r48  quad   tree stage, stopped   -          -         -       -         -    -           -            ``r51_gap_repair.rst``
            (tree window, 1.979
            to 2.918 ns)
r49  quad   make from empty       -0.276     -0.297    +0.011  0         0    21,873      372,807      ``r51_gap_repair.rst``
            folder, sign-off
            FAIL (setup)
r49  top    same make, sign-off   +0.267     0.000     +0.042  0         0    12,495      274,161      ``r51_gap_repair.rst``
            FAIL (goals: three
            clock means); flat
            insertion missed
r50  quad   detailed routing,     -          -         -       -         -    -           -            ``r51_gap_repair.rst``
            stopped by hand
r51  quad   make from empty       +0.073     0.000     -0.018  0         0    21,863      372,970      ``r51_gap_repair.rst``
            folder, sign-off
            FAIL (hold at an
            SRAM data pin)
r51  top    same make, sign-off   +0.220     0.000     +0.043  0         0    12,609      274,931      ``r51_gap_repair.rst``
            FAIL only on the
            quad's verdict;
            goals met; flat
            insertion 3.691 ns
            and skew 0.821 ns
            missed
r52  quad   detailed routing,     -          -         -       -         -    -           -            ``r55_top_clock_balance.rst``
            stopped by hand
r53  quad   make from empty       +0.061     0.000     +0.040  0         0    21,859      372,888      ``r55_top_clock_balance.rst``
            folder, sign-off
            PASS
r53  top    same make, sign-off   +0.230     0.000     +0.044  0         0    12,578      274,081      ``r55_top_clock_balance.rst``
            FAIL (goals: raster
            mean 3.241 ns); flat
            insertion 3.578 ns
            and skew 0.745 ns
            missed
r54  quad   tree stage, stopped   -          -         -       -         -    -           -            ``r55_top_clock_balance.rst``
            by hand
r55  quad   make from empty       +0.061     0.000     +0.040  0         0    21,859      372,888      ``r55_top_clock_balance.rst``
            folder, sign-off
            PASS
r55  top    same make, sign-off   +0.230     0.000     +0.049  0         0    12,577      274,060      ``r55_top_clock_balance.rst``
            PASS; flat
            insertion 3.492 ns,
            skew 0.659 ns, every
            own check passes
===  =====  ====================  =========  ========  ======  ========  ===  ==========  ===========  ==============================
