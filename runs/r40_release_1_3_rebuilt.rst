==================================================================
r40: release 1.3 rebuilt, and the cause of the models' differences
==================================================================

Run r40 rebuilt release 1.3 once more before the spare cells of release
1.4 went in, on a new machine, and traced why the top's timing models of
release 1.3 differ from those that release 1.2's trees gave.

Clean make of commit 67fc28d
============================

``make signoff`` of commit 67fc28d (the flow of release 1.3, commit
ed7b8c6) in a fresh clone with an empty build folder took 75 min 34 s on
15 cores, with other work beside it. ``dcr_quad``: SIGNOFF PASS (30
checks). ``dcr_top``: SIGNOFF PASS (31 checks). 0 of 14 own checks
failed. ``runs/signoff.csv`` came out unchanged from run r39, and the
flat timing gave r39's figures::

    PASS  setup       func slow: WNS 0.121 ns, TNS 0.000 ns
    PASS  insertion   func slow: 3.537 ns at u_drain.g_quad[1].u_receive.g_entry[3].word[16]_reg/CLK, at most 5.1 ns
    PASS  skew        func slow: 0.686 ns, earliest 2.851 ns at u_quad3/u_window.g_entry[4].entry[8]_reg/CLK, at most 0.7 ns
    PASS  hold        func fast: WNS 0.027 ns, TNS 0.000 ns
    PASS  setup       shift slow: WNS 1.222 ns, TNS 0.000 ns

The three hand-off models built from this run's top match the SHA-256
of run r39's in ``runs/r39_handoff_manifest.txt``.

The quad before its spare cells
===============================

Release 1.4 builds the top against the quad's views from before the
spare cells (``flow/top.mk``). The finish stage run on this run's
``9_eco.odb`` as ``base_final.odb`` gave a DEF equal to the run's
``final.def``. Sign-off's extraction of it equals that of ``final.odb``
except for the date line and the names of the filler cells in the name
map, and the views written from it (abstract, three models, register
arrivals) equal the run's own views byte for byte. Views written from
``9_eco.odb`` without fill differed in one line of each model, the
cell's area (979,697 against 1,324,262 um2), so the fill stays in.

Timing models of release 1.2's trees
====================================

The top of commit bf32145 (release 1.2's trees, by the same flow) was
built in its own clone on copies of this run's quad views, with the
router's threads at 6 in that clone only. Its synthesis, placement and
scan stage (``1_synth.v``, ``5_place.def``, ``6_scan.def``) equal this
run's byte for byte. ``scripts/compare_liberty.py`` read 2,641 tables in
both sets of models, with the largest differences at the slow corner of
0.614 ns (``reg_addr[1]`` setup), 0.532 ns (``reg_wdata[4]`` setup),
0.427 ns (``col_data[143]`` clock to output), 0.424 ns (``scan_out[5]``)
and 0.398 ns (``reg_rdata[8]``).

OpenSTA at the models' conditions (slow corner, sign-off's SPEF, no
derate or uncertainty) reproduced the arcs and gave the paths behind
them. From bf32145 to r40:

==========================  =======================  ==============  ==============  ==============
arc                         register                 arc (ns)        clock (ns)      data (ns)
==========================  =======================  ==============  ==============  ==============
``reg_addr[1]`` setup       ``reg_rdata[11]_reg``    4.357 to 5.120  0.750 to 0.820  4.701 to 5.532
``reg_wdata[4]`` setup      ``col_width[0]_reg``     2.047 to 1.515  0.753 to 0.841  2.472 to 2.039
``reg_addr[7]`` hold        ``reg_ack_reg``          -2.000 to       0.748 to 0.821  2.463 to 2.121
                                                     -1.573
``reg_rdata[8]`` output     ``reg_rdata[8]_reg``     1.705 to 2.096  0.748 to 0.829  0.957 to 1.268
``col_data[143]`` output    ``col_data[143]_reg``    4.193 to 3.709  3.186 to 3.031  1.007 to 0.678
``scan_out[5]`` output      ``u_quad1`` chain        5.619 to 6.043  1.352 both      1.125 to 1.576
==========================  =======================  ==============  ==============  ==============

The cells and sizes of every traced path are the same in both builds.
The register clock reaches the 82 register-port flip-flops 0.007 to
0.088 ns later (median 0.080 ns) through the sized ``clk_reg`` tree.
The data paths move by -0.43 to +0.31 ns, in both directions, on long
nets driven by small cells: the read gate ``_2208_`` (``sg13g2_nand2_1``)
drives 830 um with 0.088 pF of coupling in bf32145 and 0.183 pF in r40;
the ``reg_wdata[4]`` port buffer (x1) drives 850 um of Metal3 with two
routed neighbours in bf32145 and one in r40 (0.253 and 0.182 pF). The
``col_data`` outputs are clocked 0.155 ns earlier, and the tree stage's
legalization moved their output buffer 55 um in bf32145 against 16 um in
r40 (it moved 2,261 cells in bf32145, 1,150 in r40). The top's ECO added
five hold buffers in r40, none on the traced paths, and none in bf32145.

Not traced: the fall arc of ``max_clock_tree_path`` on ``clk_raster`` in
r40's models reads 0.626 ns at fast and 0.898 ns at typical, against
rise arcs of 1.442 and 2.116 ns and bf32145's fall arc of 1.529 ns at
fast. The chip takes its clock balance from the insertion delay of the
integration notes, section 4, not from this arc.

The table of the integration notes, section 5.2, is now written from the
release's models by ``scripts/model_table.py`` (``make model-table``),
which ``make model-table-defects`` shows failing on a missing port group,
a broken file and a model of another corner.
